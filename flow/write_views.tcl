# Tile abstract and timing view

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEW_CORNER)

# Read one corner's libraries in the three thresholds
read_corner_libraries $corner
read_db $::env(VIEW_DB)

# Write the abstract
# Every layer that the tile uses is blocked over the whole tile, and the keep-out's obstructions on
# M7 to M9 would count as use. They are taken out of this session and written into the abstract
# again over the keep-out alone, so that the quadrant's straps and meshes can still cross the tile.
if {[info exists ::env(VIEW_LEF)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set upper {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M7 M8 M9}} continue
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {double($value) / $dbu}]
        }]
        lappend upper "    LAYER [$layer getName] ;" "      RECT [join $corners] ;"
        odb::dbObstruction_destroy $obstruction
    }
    if {[llength $upper] != 6} {
        error "write_views: expected the keep-out on M7, M8 and M9, found [expr {[llength $upper] / 2}] layers"
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

    # Add the keep-out on the upper layers to the abstract's obstructions
    set file [open $::env(VIEW_LEF)]
    set lines [split [read $file] "\n"]
    close $file
    set at [lsearch -exact $lines "  OBS"]
    if {$at < 0} {
        error "write_views: no obstructions in $::env(VIEW_LEF)"
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file [join [linsert $lines [expr {$at + 1}] {*}$upper] "\n"]
    close $file
    puts "write_views: abstract in $::env(VIEW_LEF), keep-out on M7 to M9"
}

# Time the routed tile on its extracted wires
if {[info exists ::env(VIEW_LIB)]} {
    read_sdc $::env(VIEW_SDC)
    if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
        read_spef $::env(VIEW_SPEF)
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
    set_propagated_clock [all_clocks]
    report_clock_latency -digits 1

    # Write the timing view of this corner
    write_timing_model -library_name ecc_tile_$corner -cell_name ecc_tile $::env(VIEW_LIB)
    puts "write_views: $corner timing view in $::env(VIEW_LIB)"
}
