# Check tables with the level's derates

# The values go to CHECK_OUT for every point in CHECK_POINTS (flow/view_arcs.py points). Each is the
# period less the setup slack (late data, early clock) or less the hold slack (early data, late clock)
# of the paths from an input that arrives at 0 against the clock pin's edge.
fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
set started [clock seconds]
set corner $::env(VIEW_CORNER)

proc fail {message} {
    puts "view_checks: FAIL $message"
    exit 1
}

read_corner_libraries $corner [optional_env VIEW_MACRO_LIBS]
read_db $::env(VIEW_DB)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Read the clock and derates of the functional constraints
# Budgets, drivers, loads, uncertainty, exceptions and case analysis are left out while they are read,
# as the writer leaves them out, and the writer's own constraints (VIEW_SDC) follow whole.
set left_out {set_input_delay set_output_delay set_driving_cell set_load set_case_analysis set_clock_uncertainty
    set_input_transition set_max_delay set_min_delay set_false_path set_multicycle_path}
foreach command $left_out {
    rename $command ::view_checks_saved_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_FUNCTIONAL_SDC)
foreach command $left_out {
    rename $command {}
    rename ::view_checks_saved_$command $command
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Show the derates read, and fail without them
set loaded [file join [file dirname $::env(CHECK_OUT)] view_checks_[pid].sdc]
write_sdc -no_timestamp $loaded
set file [open $loaded]
set derates [lsearch -all -inline [split [read $file] "\n"] set_timing_derate*]
close $file
file delete $loaded
foreach side {-early -late} {
    if {![llength [lsearch -all $derates "* $side *"]]} {
        fail "no $side derate read from $::env(VIEW_FUNCTIONAL_SDC): $derates"
    }
}
foreach line $derates {
    puts "view_checks: $line"
}

# Find the clock and its pin
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "expected one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set period [get_property $clock period]
set clock_ports [get_property $clock sources]
if {[llength $clock_ports] != 1} {
    fail "clock $clock_name has [llength $clock_ports] sources"
}
set clock_port [get_full_name [lindex $clock_ports 0]]

# Read the points: "clock t0 t1 ..." and a line "PIN t0 t1 ..." for each input
set file [open $::env(CHECK_POINTS)]
set clock_points {}
set data_points [dict create]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    set values [lassign $line name]
    if {$name eq "clock"} {
        set clock_points $values
    } else {
        dict set data_points $name $values
    }
}
close $file
if {![llength $clock_points] || ![dict size $data_points]} {
    fail "$::env(CHECK_POINTS) gives no clock points or no inputs"
}
set counts [lsort -unique [lmap values [dict values $data_points] { llength $values }]]
if {[llength $counts] != 1} {
    fail "the inputs have tables of different sizes: $counts"
}
set data_count [lindex $counts 0]
set ports [dict create]
foreach name [dict keys $data_points] {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $port] != 1} {
        fail "the layout has no input $name"
    }
    dict set ports $name $port
}
puts "view_checks: $clock_name at $clock_port, [llength $clock_points] clock points by $data_count data points, [dict size $ports] inputs"

# Launch every input but the clock at 0
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne $clock_port} {
        lappend data_inputs $port
    }
}
set_input_delay 0 -clock $clock_name $data_inputs

# Slack or none
proc slack_value {port property} {
    set value [get_property $port $property]
    if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
        return none
    }
    return $value
}

set out [open $::env(CHECK_OUT).part w]
puts $out [join {pin check edge clock_index data_index clock_transition data_transition value} \t]
set rows 0
for {set i 0} {$i < [llength $clock_points]} {incr i} {
    set_input_transition [lindex $clock_points $i] [lindex $clock_ports 0]
    for {set j 0} {$j < $data_count} {incr j} {
        dict for {name port} $ports {
            set_input_transition [lindex [dict get $data_points $name] $j] $port
        }
        dict for {name port} $ports {
            set transition [lindex [dict get $data_points $name] $j]
            foreach edge {rise fall} {
                set setup [slack_value $port slack_max_$edge]
                set hold [slack_value $port slack_min_$edge]
                set setup [expr {$setup eq "none" ? "none" : $period - $setup}]
                set hold [expr {$hold eq "none" ? "none" : -$hold}]
                puts $out [join [list $name setup $edge $i $j [lindex $clock_points $i] $transition $setup] \t]
                puts $out [join [list $name hold $edge $i $j [lindex $clock_points $i] $transition $hold] \t]
                incr rows 2
            }
        }
    }
    puts "view_checks: clock point $i of [llength $clock_points] done, [expr {[clock seconds] - $started}] s"
}
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
puts "view_checks: $rows values in $::env(CHECK_OUT), [expr {[clock seconds] - $started}] s"
