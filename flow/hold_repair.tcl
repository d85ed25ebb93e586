# Hold repair in every mode

# Switch to a mode's constraints
# Clocks (and with them the port delays) and the case analysis on the inputs are deleted first. The
# constraints are read again once the wires are estimated, since the port budgets count from the mean
# arrival that those wires give.
proc read_mode_constraints {sdc parasitics} {
    delete_clock [all_clocks]
    unset_case_analysis [all_inputs]
    set ::clock_tree_built 1
    read_sdc $sdc
    estimate_parasitics $parasitics
    read_sdc $sdc
}

# Count the cells of each master that are not in a list of names
proc instance_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}
proc report_new_cells {label before} {
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        dict incr counts [[$inst getMaster] getName]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    puts "hold_repair: $label placed $total cells"
    foreach master [lsort [dict keys $counts]] {
        puts [format "hold_repair:   %-26s %6d" $master [dict get $counts $master]]
    }
}

# Repair setup at both corners without a hold margin
# The margin is left to the hold repair. The setup repair still pads every end that misses hold, with
# plain buffers since the delay cells are barred (30 to 40 cells at global routing in trials).
proc repair_setup {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    unset ::env(HOLD_SLACK_MARGIN)
    set before [instance_names]
    repair_timing_helper -setup
    report_new_cells "setup repair" $before
    set ::env(HOLD_SLACK_MARGIN) $margin
}

# Give the hold repair the outputs' hold as sign-off times it
# The layout tool takes the reference pin's late arrival for a -min output delay and credits the
# common clock path, where sign-off takes the early arrival without credit, so it read the PHY write
# outputs about 40 ps worse at FF than sign-off (release 1.0) and padded them for it. Each -min output
# delay is set again as a number from the reference's early arrival at the fast corner. At the slow
# corner that reads the outputs' hold looser than sign-off, where hold has the widest margin.
proc resolve_output_hold {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set pattern {^\s*set_output_delay\s+\{\*\}\$(\w+)\s+-min\s+(-?[0-9.]+)\s+(.+)$}
    set resolved 0
    foreach line [split $text "\n"] {
        if {![regexp $pattern $line -> variable budget targets]} continue
        set budget_arguments [set ::$variable]
        set clock [dict get $budget_arguments -clock]
        set reference [dict get $budget_arguments -reference_pin]
        with_output_to_variable report { report_arrival -scene fast -digits 3 $reference }
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
            error "hold_repair: no rising $clock arrival at [get_full_name $reference] at the fast corner"
        }
        set delay [expr {$budget - $early}]
        uplevel #0 "set_output_delay -clock $clock -min $delay $targets"
        incr resolved
        puts [format "hold_repair: -min output delay %.2f ps on %s, from %s at %.2f ps" $delay $targets \
            [get_full_name $reference] $early]
    }
    if {!$resolved} {
        error "hold_repair: $sdc has no -min output delay to resolve"
    }
}

# Raise the hold uncertainty at the tiles' clock pins for the repair alone
# The layout tool reads the host inputs into the tiles up to 7.5 ps better at global routing than
# sign-off reads them after routing (release 1.0: host_cmd into tile 6), while it reads the PHY input
# registers a few ps worse. The paths into the tiles therefore get TILE_HOLD_ALLOWANCE more hold
# uncertainty in the repair than in the constraints, which are read again after it.
proc raise_tile_hold_uncertainty {sdc allowance} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set pattern {^\s*set_clock_uncertainty\s+-hold\s+(-?[0-9.]+)\s+(\$quadrant_tile_clock_pins)\s*$}
    foreach line [split $text "\n"] {
        if {[regexp $pattern $line -> uncertainty targets]} {
            uplevel #0 "set_clock_uncertainty -hold [expr {$uncertainty + $allowance}] $targets"
            return
        }
    }
    error "hold_repair: $sdc sets no hold uncertainty at the tiles' clock pins"
}

# Raise the setup uncertainty at the tiles' clock pins for the repair alone
# The tiles' views leave the 5% derates out of each input's path inside the tile. Bits 38 and 39 of
# each tile's host_cmd reach front.closed through an OR4 and an OA21, and flat timing read that setup
# 50.7 ps worse than the quadrant's own timing, where a hold buffer of 30 ps at SS had been put on it
# (trial run rc3). Setup into the tiles is therefore guarded by TILE_SETUP_GUARD in every repair that
# can pad a path into them, and the constraints are read again after it.
proc guard_tile_setup {sdc guard} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+(-?[0-9.]+)\s+\[get_clocks} $text -> uncertainty]} {
        error "hold_repair: $sdc sets no setup uncertainty on its clock"
    }
    if {![info exists ::quadrant_tile_clock_pins]} {
        error "hold_repair: $sdc names no tile clock pins"
    }
    set_clock_uncertainty -setup [expr {$uncertainty + $guard}] $::quadrant_tile_clock_pins
}

# Legalize the cells that a repair placed or resized, and route their nets again after global routing
proc route_changed_nets {} {
    if {![grt::have_routes]} {
        return
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Repair hold in the functional mode and then in each other mode, with the delay cells freed for
# the hold repair alone, and return to the functional constraints
# Shift mode reads the port paths 1 to 3 ps worse at FF, since scan_clk takes the mux's slower pin, and
# it times the functional paths against scan_clk's 10 ns. Padded first, to its own margin, it broke
# functional setup into the tiles by 19 to 32 ps in trials. The functional pass therefore aims
# FUNCTIONAL_HOLD_EXTRA higher, with its setup in view, and the other modes then pad only what is
# left, without sizing cells down.
proc repair_hold_in_modes {parasitics functional_margin other_margin tile_allowance} {
    set cap {}
    if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
        set cap [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
    }
    set modes [list $::env(FUNCTIONAL_SDC)]
    if {[info exists ::env(HOLD_MODE_SDCS)]} {
        lappend modes {*}$::env(HOLD_MODE_SDCS)
    }
    foreach sdc $modes {
        set functional [expr {$sdc eq $::env(FUNCTIONAL_SDC)}]
        set margin [expr {$functional ? $functional_margin : $other_margin}]
        set allowance [expr {$functional ? $tile_allowance : 0}]
        set sizing [expr {$functional ? {} : {-skip_size_down}}]
        read_mode_constraints $sdc $parasitics
        resolve_output_hold $sdc
        puts "hold_repair: hold in [file tail $sdc]"
        report_worst_slack -min -digits 1
        raise_tile_hold_uncertainty $sdc $allowance
        if {$functional} {
            guard_tile_setup $sdc $::env(TILE_SETUP_GUARD)
        }
        puts "hold_repair: $allowance ps more hold uncertainty at the tiles' clock pins, margin $margin ps"
        report_worst_slack -min -digits 1
        report_tns -min -digits 1

        set before [instance_names]
        unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
        repair_timing -hold -hold_margin $margin {*}$cap {*}$sizing -verbose
        set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
        report_new_cells "hold repair in [file tail $sdc]" $before
        route_changed_nets
        report_worst_slack -min -digits 1
    }
    read_mode_constraints $::env(FUNCTIONAL_SDC) $parasitics
    puts "hold_repair: back in [file tail $::env(FUNCTIONAL_SDC)]"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
