# Clock insertion and skew at one corner

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(CLOCK_CORNER)

# Read one corner's libraries in the three thresholds, then the macros' views
set macro_libs [optional_env CLOCK_MACRO_LIBS]
set process [read_corner_libraries $corner $macro_libs]

# Load the routed layout and its extracted wires
read_db $::env(CLOCK_DB)
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    # Estimate the wires from placement, as the flow does before routing
    source $platform/setRC.tcl
    source [file join [file dirname [info script]] clock_wires.tcl]
    puts "report_clock: no SPEF given, wires estimated from placement"
}

# The constraints count port budgets from the clock arrival, so they must see a built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq ""} {
    estimate_parasitics -placement
}

# Find the one clock with a source
set clocks [get_clocks -quiet -filter "is_virtual == 0" *]
if {[llength $clocks] != 1} {
    error "report_clock: expected one clock with a source, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set design [[ord::get_db_block] getName]
puts "report_clock: $design, $corner corner ($process), clock $clock_name from port\
    [get_full_name [get_property $clock sources]]"

# Early and late arrival of the rising clock edge at a pin
proc rise_arrival {pin} {
    global clock_name
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "report_clock: no rising $clock_name arrival at [get_full_name $pin] in: $text"
    }
    list $early $late
}

# Print the spread of a list of times
proc spread {label times} {
    if {![llength $times]} {
        error "report_clock: no times for $label"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-34s min %7.1f  max %7.1f  mean %7.1f  max-min %6.1f ps  (%d pins)" \
        $label $low $high $mean [expr {$high - $low}] [llength $times]]
    return $mean
}

# Collect the rising-edge register clock pins of the level's own cells
# Clock gates are registers to the timer but nodes of the tree, so they are left out of the sinks.
set early {}
set late {}
foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    lassign [rise_arrival $pin] at_early at_late
    lappend early $at_early
    lappend late $at_late
}
if {![llength $late]} {
    error "report_clock: no register clock pin of $design is reached by $clock_name"
}
set others [expr {[llength [all_registers -clock_pins]] - [llength $late]}]
puts "register clock pins: [llength $late] rising-edge flip-flops, and $others others left out (falling edge,\
    latches, clock gates, macros)"
puts "arrivals of the rising edge from the clock port, early and late with the constraints' derates"
set register_mean [spread "register arrival, late" $late]
spread "register arrival, early" $early

source [file join [file dirname [info script]] clock_insertion.tcl]

# Add each macro's own insertion, from its view, to the arrival at its clock pin
set macro_early {}
set macro_late {}
set macros [lmap cell [get_cells *] {
    if {![get_property $cell is_macro]} continue
    set cell
}]
if {[llength $macros]} {
    if {![llength $macro_libs]} {
        error "report_clock: [llength $macros] macros and no views in CLOCK_MACRO_LIBS"
    }
    set text ""
    foreach lib $macro_libs {
        set file [open $lib]
        append text [read $file]
        close $file
    }
    foreach cell $macros {
        set pins [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pins] != 1} {
            error "report_clock: [get_full_name $cell] has [llength $pins] clock pins, expected one"
        }
        set pin [lindex $pins 0]
        lassign [rise_arrival $pin] at_early at_late
        set inside_early [tree_delay $text [get_property $cell ref_name] [get_property $pin lib_pin_name] min \
            [get_property $pin slew_min_rise]]
        set inside_late [tree_delay $text [get_property $cell ref_name] [get_property $pin lib_pin_name] max \
            [get_property $pin slew_max_rise]]
        puts [format "macro %-12s %s late %6.1f + %6.1f = %6.1f ps, early %6.1f + %6.1f = %6.1f ps" \
            [get_full_name $cell] [get_property $pin lib_pin_name] $at_late $inside_late \
            [expr {$at_late + $inside_late}] $at_early $inside_early [expr {$at_early + $inside_early}]]
        lappend macro_late [expr {$at_late + $inside_late}]
        lappend macro_early [expr {$at_early + $inside_early}]
    }
    set macro_mean [spread "macro registers, late" $macro_late]
    spread "macro registers, early" $macro_early
    puts [format "balance: macro registers %.1f ps against own registers %.1f ps, late means differ by %+.1f ps" \
        $macro_mean $register_mean [expr {$macro_mean - $register_mean}]]
    spread "all registers, late" [concat $late $macro_late]
    spread "all registers, early" [concat $early $macro_early]
}

# Report the timer's own latency and skew, with the macros' insertion where there are macros
set internal [expr {[llength $macros] ? "-include_internal_latency" : ""}]
report_clock_latency -clock $clock_name {*}$internal -digits 1
foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clock $clock_name {*}$internal -digits 1}
    puts $text
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
        error "report_clock: no $check skew in report_clock_skew"
    }
    puts [format "report_clock_skew %s: %.1f ps" $check $skew]
}
# Report the clock network's power at the clock's own toggle rate, and the level's total at the
# timer's default activity on data nets
with_output_to_variable text {report_power -digits 6}
if {![regexp {\nClock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage clock_total]
    || ![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - total]} {
    error "report_clock: no Clock and Total rows in report_power"
}
puts [format "clock power: %.2f mW of %.2f mW in all, default activity on data nets" \
    [expr {$clock_total * 1e3}] [expr {$total * 1e3}]]
puts "report_clock: done"
