# Stage timing at one corner

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(LAYOUT_CORNER)
set stage $::env(LAYOUT_STAGE)

# Read one corner's libraries in the three thresholds
read_corner_libraries $corner [optional_env LAYOUT_MACRO_LIBS]
read_db $::env(LAYOUT_DB)

# Estimate or extract the wires of the stage
# The constraints are read once to find the clock nets, and again once the wires are known, because
# the port budgets count from the mean clock arrival that those wires give.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        source flow/clock_wires.tcl
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    route {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
    default {
        error "report_timing: unknown stage $stage"
    }
}
if {$::clock_tree_built} {
    read_sdc $::env(LAYOUT_SDC)
}
puts "report_timing: stage $stage, corner $corner, constraints $::env(LAYOUT_SDC)"

# Count cells by threshold, fill and taps aside
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set counts [dict create cells 0 taps 0 buffers 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match BUF* $name] || [string match HB* $name]} {
        dict incr counts buffers
    }
    regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavor]
}
puts [format "cells %d (buffers %d), taps %d, cell area %.1f um2" \
    [dict get $counts cells] [dict get $counts buffers] [dict get $counts taps] $area]
puts [format "threshold mix: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts RVT] \
    [dict get $counts LVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]

# Report setup and hold
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Report the tree
if {$::clock_tree_built} {
    set clock [get_name [lindex [all_clocks] 0]]
    puts [format "mean clock arrival %.1f" [mean_clock_arrival $clock]]
    report_clock_latency -digits 1
    report_clock_skew -digits 1
    report_clock_skew -hold -digits 1
}

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
