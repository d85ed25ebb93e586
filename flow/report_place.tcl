# Placed timing and cell mix at the slow corner

source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries slow
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Count cells by kind and threshold, fill and taps aside
set counts [dict create cells 0 flops 0 gates 0 RVT 0 LVT 0 SLVT 0 taps 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    dict incr counts cells
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[string match SDFH* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts gates }
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
puts [format "cells %d (scan flip-flops %d, clock gates %d), taps %d, cell area %.1f um2" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts taps] $area]
puts [format "threshold mix: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts RVT] \
    [dict get $counts LVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]

# Report setup and hold with ideal clocks
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
