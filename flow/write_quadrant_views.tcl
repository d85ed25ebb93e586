# Quadrant abstract and timing view

fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEW_CORNER)

# Read one corner's libraries in the three thresholds, then the tiles' views of the same corner
read_corner_libraries $corner $::env(VIEW_MACRO_LIBS)
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {values} {
    global dbu
    lmap value $values { format %.3f [expr {double($value) / $dbu}] }
}

# Write the abstract
# The top routes M1 to M7 all over the block, so those layers are blocked whole. M8 and M9 carry only
# the bump mesh, and the abstract shows its straps there, less the supply pins at the bump landings,
# with the tiles' TSV keep-outs on every layer and on Pad, where no bump may land.
if {[info exists ::env(VIEW_LEF)]} {
    # Find each tile's keep-out from the tile's own obstruction on M9
    set keepouts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$inst getOrient] ne "R0"} {
            error "write_quadrant_views: [$inst getName] is placed [$inst getOrient]; only R0 is handled"
        }
        lassign [$inst getLocation] x y
        set found 0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            if {[$box xMin] == 0 && [$box yMin] == 0} continue
            lappend keepouts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            incr found
        }
        if {$found != 1} {
            error "write_quadrant_views: [$inst getName] shows $found keep-outs on M9 in [$master getName], expected 1"
        }
    }
    set keepouts [lsort -integer -index 0 $keepouts]
    puts "write_quadrant_views: [llength $keepouts] tile keep-outs, the first at [microns [lindex $keepouts 0]] um"

    # Check that the top blocks the same keep-outs on every layer from M1 to M9 and on Pad
    set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer $layers {
        set boxes [expr {[dict exists $blocked $layer] ? [lsort -integer -index 0 [dict get $blocked $layer]] : {}}]
        if {$boxes ne $keepouts} {
            error "write_quadrant_views: the obstructions on $layer ([llength $boxes]) are not the tiles' keep-outs"
        }
    }

    # Collect the mesh straps on M8 and M9, and the bump landings
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                dict lappend straps $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set landings {}
    set bumps 0
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "write_quadrant_views: the layout has no $name pin"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend landings [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            incr bumps
        }
        puts "write_quadrant_views: $name has [llength [$bterm getBPins]] bump pins"
    }
    if {[dict keys $landings] ne "M9"} {
        error "write_quadrant_views: supply pins on [dict keys $landings], expected M9 alone"
    }

    # Cut the landings out of the straps, since a pin under an obstruction of its own net can't be reached
    proc subtract {box cuts} {
        set pieces [list $box]
        foreach cut $cuts {
            lassign $cut cx1 cy1 cx2 cy2
            set next {}
            foreach piece $pieces {
                lassign $piece x1 y1 x2 y2
                if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                    lappend next $piece
                    continue
                }
                if {$cy1 > $y1} { lappend next [list $x1 $y1 $x2 $cy1] }
                if {$cy2 < $y2} { lappend next [list $x1 $cy2 $x2 $y2] }
                set low [expr {max($y1, $cy1)}]
                set high [expr {min($y2, $cy2)}]
                if {$cx1 > $x1} { lappend next [list $x1 $low $cx1 $high] }
                if {$cx2 < $x2} { lappend next [list $cx2 $low $x2 $high] }
            }
            set pieces $next
        }
        return $pieces
    }
    set mesh {}
    foreach layer {M8 M9} {
        if {![dict exists $straps $layer]} {
            error "write_quadrant_views: no mesh straps on $layer"
        }
        set cuts [expr {[dict exists $landings $layer] ? [dict get $landings $layer] : {}}]
        foreach box [dict get $straps $layer] {
            dict lappend mesh $layer {*}[subtract $box $cuts]
        }
        puts "write_quadrant_views: [llength [dict get $straps $layer]] straps on $layer,\
            [llength [dict get $mesh $layer]] obstructions less the landings"
    }

    # Check that every signal pin lies on an edge of the block
    set edges [dict create north 0 south 0 east 0 west 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            error "write_quadrant_views: pin [$bterm getName] has no shape"
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] == [$die yMax]} {
                    dict incr edges north
                } elseif {[$box yMin] == [$die yMin]} {
                    dict incr edges south
                } elseif {[$box xMax] == [$die xMax]} {
                    dict incr edges east
                } elseif {[$box xMin] == [$die xMin]} {
                    dict incr edges west
                } else {
                    error "write_quadrant_views: pin [$bterm getName] at [microns [list [$box xMin] [$box yMin]]] is off the edges"
                }
            }
        }
    }
    puts "write_quadrant_views: signal pin shapes by edge: $edges"

    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

    # Keep M1 to M7 blocked whole, and put the keep-outs and mesh in place of the rest
    set file [open $::env(VIEW_LEF)]
    set lines [split [read $file] "\n"]
    close $file
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} {
        error "write_quadrant_views: no obstructions in $::env(VIEW_LEF)"
    }
    set kept {}
    set covered {}
    for {set at [expr {$start + 1}]} {$at < $end} {incr at 2} {
        set header [string trim [lindex $lines $at]]
        set shape [string trim [lindex $lines $at+1]]
        if {![regexp {^LAYER (\S+) ;$} $header -> layer] || [scan $shape "RECT %f %f %f %f" x1 y1 x2 y2] != 4} {
            error "write_quadrant_views: unexpected obstruction lines '$header' and '$shape'"
        }
        if {$x1 != 0 || $y1 != 0 || abs($x2 * $dbu - [$die xMax]) > 0.5 || abs($y2 * $dbu - [$die yMax]) > 0.5} {
            error "write_quadrant_views: obstruction on $layer is not the whole block: $shape"
        }
        if {$layer in {M8 M9 Pad}} continue
        lappend kept [lindex $lines $at] [lindex $lines $at+1]
        lappend covered $layer
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $covered} {
            error "write_quadrant_views: the abstract does not block $layer over the block"
        }
    }
    foreach layer $layers {
        lappend kept "    LAYER $layer ;"
        foreach box $keepouts {
            lappend kept "      RECT [join [microns $box]] ;"
        }
        if {[dict exists $mesh $layer]} {
            foreach box [dict get $mesh $layer] {
                lappend kept "      RECT [join [microns $box]] ;"
            }
        }
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file [join [concat [lrange $lines 0 $start] $kept [lrange $lines $end end]] "\n"]
    close $file
    puts "write_quadrant_views: abstract in $::env(VIEW_LEF), M1 to M7 blocked, keep-outs on M1 to M9 and Pad,\
        mesh on M8 and M9, $bumps bump pins"
}

# Time the routed quadrant on its extracted wires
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
    write_timing_model -library_name ecc_quadrant_$corner -cell_name ecc_quadrant $::env(VIEW_LIB)
    puts "write_quadrant_views: $corner timing view in $::env(VIEW_LIB)"
}
