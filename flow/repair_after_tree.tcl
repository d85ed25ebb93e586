# Timing repair behind the clock tree, for the tile and the quadrant
#
# A level that names REPAIR_MODES=each repairs setup and then hold mode by mode, with the delay cells
# freed for the hold repair alone (the quadrant, flow/hold_repair.tcl). Any other level repairs setup
# and hold at both corners with the flow's own helper (the tile).

source [file join [file dirname [info script]] hold_repair.tcl]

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

if {[info exists ::env(REPAIR_MODES)] && $::env(REPAIR_MODES) eq "each"} {
    # Repair setup at both corners, with the platform's bar on the delay cells
    guard_tile_setup $::env(TILE_SETUP_GUARD)
    repair_setup

    # Repair hold in every mode, with the delay cells freed for that repair alone
    repair_hold_in_modes -placement [expr {$::env(TREE_HOLD_MARGIN) + $::env(FUNCTIONAL_HOLD_EXTRA)}] \
        $::env(TREE_HOLD_MARGIN) 0
} else {
    # Keep the hold padding of the named inputs behind their input buffers
    keep_port_nets [optional_port_list PAD_AFTER_FORK_PORTS]

    # Repair setup and hold at both corners
    repair_timing_helper
}

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
