# Timing repair behind the clock tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# Report the tree and the slack before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save the tree before any repair, for the hold census
write_db $::env(RESULTS_DIR)/4_0_before_repair.odb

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

# Repair hold in the other modes too, one at a time, then return to the functional constraints. A
# mode whose clock enters the clock mux by another input sees other arrivals, and the functional repair
# leaves its paths short. Setup there is the functional mode's, which comes back last.
# Constraints are switched by deleting the clocks (and with them the port delays) and the case
# analysis on the inputs. Each mode's constraints are read again once the wires are estimated, since
# the port budgets count from the mean arrival that those wires give.
proc read_mode_constraints {sdc} {
    delete_clock [all_clocks]
    unset_case_analysis [all_inputs]
    read_sdc $sdc
    estimate_parasitics -placement
    read_sdc $sdc
}
if {[info exists ::env(HOLD_MODE_SDCS)]} {
    foreach mode_sdc $::env(HOLD_MODE_SDCS) {
        read_mode_constraints $mode_sdc
        puts "cts_repair: hold in $mode_sdc"
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_buffer_cap
        report_worst_slack -min -digits 1
    }
    read_mode_constraints $::env(FUNCTIONAL_SDC)
    puts "cts_repair: back in $::env(FUNCTIONAL_SDC)"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
