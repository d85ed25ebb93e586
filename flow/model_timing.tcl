# Slack and transition at every quadrant port

# Read the quadrant flat (flow/quadrant_session.tcl), or with MODEL_VIEW as its hand-off view inside the
# context wrapper MODEL_WRAPPER. Both read FLAT_SDC as it is, the integrator's context.
set ::tag model_timing
set ::env(FLAT_CONTEXT) 1
if {[info exists ::env(MODEL_VIEW)] && $::env(MODEL_VIEW) ne ""} {
    fconfigure stdout -buffering line
    set started [clock seconds]
    proc fail {message} {
        puts "$::tag: FAIL $message"
        exit 1
    }
    foreach path [list {*}$::env(FLAT_LIBS) $::env(MODEL_VIEW) $::env(MODEL_WRAPPER) $::env(FLAT_SDC)] {
        if {![file readable $path]} {
            fail "missing input file '$path'"
        }
    }
    foreach library $::env(FLAT_LIBS) {
        read_liberty $library
    }
    read_liberty $::env(MODEL_VIEW)
    read_verilog $::env(MODEL_WRAPPER)
    puts "$::tag: linking $::env(MODEL_WRAPPER) with the view $::env(MODEL_VIEW)"
    if {![link_design ecc_quadrant_context]} {
        fail "link_design ecc_quadrant_context"
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    set reading view
} else {
    source [file join [file dirname [info script]] quadrant_session.tcl]
    set reading flat
}

# A port's figure, or none where no path passes it
proc figure {object property} {
    set value [get_property $object $property]
    if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
        return none
    }
    return $value
}

# Write one row a port and edge
set path $::env(PIN_TABLE)
set file [open $path.part w]
puts $file [join {tile pin direction edge setup hold slew_max slew_min loads} \t]
set rows 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports [string map {[ \\[ ] \\]} $port]]
    set direction [get_property $object direction]
    if {$port eq "mclk"} {
        set direction clock
    }
    foreach edge {rise fall} {
        puts $file [join [list ecc_quadrant $port $direction $edge [figure $object slack_max_$edge] \
            [figure $object slack_min_$edge] [figure $object slew_max_$edge] [figure $object slew_min_$edge] 1] \t]
        incr rows
    }
}
close $file
file rename -force $path.part $path
puts "$::tag: $reading reading, $rows rows in $path"
puts "$::tag: done in [expr {[clock seconds] - $started}] s"
