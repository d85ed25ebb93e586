# Timing repair after global routing

source [file join [file dirname [info script]] hold_repair.tcl]

# Repair slew, capacitance and fanout on the global routes
set before [instance_names]
repair_design_helper
report_new_cells "design repair" $before
route_changed_nets

# Repair setup at both corners, with the platform's bar on the delay cells, on the functional
# constraints with the guard into the tiles
read_mode_constraints $::env(FUNCTIONAL_SDC) -global_routing
guard_tile_setup $::env(TILE_SETUP_GUARD)
repair_setup
route_changed_nets

# Repair hold in every mode, with the delay cells freed for that repair alone
repair_hold_in_modes -global_routing $::env(HOLD_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    $::env(TILE_HOLD_ALLOWANCE)

# Repair slew again with the scan enable free
# Both modes hold scan_en constant, so the timer gives its tree no transition, and the setup repair,
# which sizes every cell for slack and area together, shrinks that tree's buffers freely: in quadrant
# trials t2 and t3 it left a BUFx2 driving 37 scan enables and 47 fF, which sign-off's electrical check
# read at 351 ps against the 320 ps limit at SS. With the case analysis taken off the ports in
# DESIGN_REPAIR_FREE_INPUTS, the design repair sees those transitions; no path is timed through them in
# either mode, so hold and setup stay as the repairs left them.
unset_case_analysis [get_ports $::env(DESIGN_REPAIR_FREE_INPUTS)]
set before [instance_names]
repair_design_helper
report_new_cells "design repair with [join $::env(DESIGN_REPAIR_FREE_INPUTS) {, }] free" $before
route_changed_nets
read_mode_constraints $::env(FUNCTIONAL_SDC) -global_routing

# Report the slack on the new routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
check_placement -verbose

# Write the guides again, since the flow wrote them before this step
write_guides $::env(RESULTS_DIR)/route.guide
