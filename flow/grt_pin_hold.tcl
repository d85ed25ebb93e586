# Hold at the tiles' input pins as the repair after global routing reads it
#
# Reads the quadrant's global-routed database at FF with the tiles' fast view, on the layout tool's
# estimate from the global routes, in the functional mode. The tiles' clock pins keep the clock's own
# hold uncertainty, as in flow/pin_timing.tcl, so that the table compares with the view reading there
# pin by pin (flow/grt_hold_compare.py), and the repair's TILE_HOLD_ALLOWANCE can be derived from it.
fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]

foreach name {GRT_DB GRT_SDC GRT_TILE_VIEW GRT_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "grt_pin_hold: FAIL $name is not set"
        exit 1
    }
}
foreach path [list $::env(GRT_DB) $::env(GRT_SDC) $::env(GRT_TILE_VIEW)] {
    if {![file readable $path]} {
        puts "grt_pin_hold: FAIL missing input file $path"
        exit 1
    }
}

read_corner_libraries fast [list $::env(GRT_TILE_VIEW)]
read_db $::env(GRT_DB)
set ::clock_tree_built 1
read_sdc $::env(GRT_SDC)
source $::platform/setRC.tcl
estimate_parasitics -global_routing
read_sdc $::env(GRT_SDC)

set tiles [get_cells -filter "ref_name == ecc_tile" *]
set clock_pins [get_pins -of_objects $tiles -filter "lib_pin_name == clk"]
if {![llength $tiles] || [llength $clock_pins] != [llength $tiles]} {
    puts "grt_pin_hold: FAIL found [llength $clock_pins] clock pins on [llength $tiles] tiles"
    exit 1
}
unset_clock_uncertainty -hold $clock_pins

set file [open $::env(GRT_TABLE).part w]
puts $file [join {tile pin edge hold} \t]
set rows 0
foreach tile $tiles {
    set tile_name [get_full_name $tile]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "clk"} continue
        foreach edge {rise fall} {
            set value [get_property $pin slack_min_$edge]
            if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
                set value none
            }
            puts $file [join [list $tile_name $pin_name $edge $value] \t]
            incr rows
        }
    }
}
close $file
file rename -force $::env(GRT_TABLE).part $::env(GRT_TABLE)
puts "grt_pin_hold: $rows rows for [llength $tiles] tiles in $::env(GRT_TABLE)"
