# Timing repair behind the clock tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# Report the tree and the slack before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Free the delay cells that a level names for hold repair, and raise its cap on hold buffers
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set hold_buffer_cap {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
    set hold_buffer_cap [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}

# Repair setup and hold at both corners
repair_timing_helper {*}$hold_buffer_cap

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
