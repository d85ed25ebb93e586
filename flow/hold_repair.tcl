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

# The constraints as the session holds them, one command a line
# write_sdc prints every loaded constraint in one form whatever the wording of the file that set it, and
# in the session's time unit, which the clock's period gives: the repair takes its budgets and
# uncertainties from there, never from the text of a constraints file.
proc loaded_constraints {} {
    set path [file join $::env(RESULTS_DIR) hold_repair_loaded.sdc]
    write_sdc -no_timestamp $path
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    file delete $path
    return $lines
}

# The factor from a loaded constraint's time to the session's, from the clock's period
proc loaded_time_scale {lines clock} {
    foreach line $lines {
        if {[regexp "^create_clock -name $clock -period (\[0-9.\]+) " $line -> period]} {
            return [expr {[get_property [get_clocks $clock] period] / $period}]
        }
    }
    error "hold_repair: the loaded constraints create no clock $clock"
}

# The one clock of the loaded mode
proc mode_clock {} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "hold_repair: the loaded constraints create [llength $clocks] clocks ($clocks), expected one"
    }
    return [lindex $clocks 0]
}

# The tiles' clock pins, found by their Liberty pin
proc tile_clock_pins {} {
    set tiles [get_cells -quiet -filter "ref_name == ecc_tile" *]
    set pins [get_pins -quiet -of_objects $tiles -filter "lib_pin_name == clk"]
    if {![llength $tiles] || [llength $pins] != [llength $tiles]} {
        error "hold_repair: found [llength $tiles] tiles with [llength $pins] clock pins"
    }
    return $pins
}

# Give the hold repair the outputs' hold as sign-off times it
# The layout tool takes the reference pin's late arrival for a -min output delay and credits the
# common clock path, where sign-off takes the early arrival without credit, so it read the PHY write
# outputs about 40 ps worse at FF than sign-off (release 1.0) and padded them for it. Each loaded -min
# output delay with a reference pin is set again as a number from the reference's early arrival at
# the fast corner. At the slow corner that reads the outputs' hold looser than sign-off, where hold has
# the widest margin.
proc resolve_output_hold {} {
    set lines [loaded_constraints]
    set pattern {^set_output_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] -min -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
    set groups [dict create]
    foreach line $lines {
        if {![string match "set_output_delay *" $line] || [string first " -min " $line] < 0 \
            || [string first " -reference_pin " $line] < 0} continue
        if {![regexp $pattern $line -> budget clock reference port]} {
            error "hold_repair: no rule to read the loaded constraint: $line"
        }
        dict lappend groups [list $budget $clock $reference] $port
    }
    if {![dict size $groups]} {
        error "hold_repair: the loaded constraints hold no -min output delay with a reference pin"
    }
    set arrivals [dict create]
    dict for {key ports} $groups {
        lassign $key budget clock reference
        set scale [loaded_time_scale $lines $clock]
        if {![dict exists $arrivals $clock,$reference]} {
            with_output_to_variable report { report_arrival -scene fast -digits 3 [get_pins $reference] }
            if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
                error "hold_repair: no rising $clock arrival at $reference at the fast corner"
            }
            dict set arrivals $clock,$reference $early
        }
        set early [dict get $arrivals $clock,$reference]
        set delay [expr {$budget * $scale - $early}]
        set_output_delay -clock $clock -min $delay [get_ports $ports]
        puts [format "hold_repair: -min output delay %.2f ps on %d ports, budget %.2f ps from %s at %.2f ps" \
            $delay [llength $ports] [expr {$budget * $scale}] $reference $early]
    }
}

# Raise the hold uncertainty at the tiles' clock pins for the repair alone
# The layout tool reads hold into the tiles better at global routing than sign-off reads it after
# routing (make quadrant-grt-hold, which derives TILE_HOLD_ALLOWANCE in the quadrant's settings). The
# paths into the tiles therefore get that allowance as more hold uncertainty in the repair than in the
# constraints, which are read again after it. The base is the pin's loaded hold uncertainty, or the
# clock's where the pin has none.
proc raise_tile_hold_uncertainty {allowance} {
    set lines [loaded_constraints]
    set clock [mode_clock]
    set scale [loaded_time_scale $lines $clock]
    set clock_hold ""
    foreach line $lines {
        regexp "^set_clock_uncertainty -hold (-?\[0-9.\]+) $clock\$" $line -> clock_hold
    }
    if {$clock_hold eq ""} {
        error "hold_repair: the loaded constraints set no hold uncertainty on $clock"
    }
    set pin_hold [dict create]
    foreach line $lines {
        if {[regexp {^set_clock_uncertainty -hold (-?[0-9.]+) \[get_pins \{(.+)\}\]$} $line -> value name]} {
            dict set pin_hold $name $value
        }
    }
    foreach pin [tile_clock_pins] {
        set name [get_full_name $pin]
        set uncertainty [expr {[dict exists $pin_hold $name] ? [dict get $pin_hold $name] : $clock_hold}]
        set_clock_uncertainty -hold [expr {$uncertainty * $scale + $allowance}] $pin
        puts [format "hold_repair: hold uncertainty %.2f ps at %s" [expr {$uncertainty * $scale + $allowance}] $name]
    }
}

# Raise the setup uncertainty at the tiles' clock pins for the repair alone
# The guard (TILE_SETUP_GUARD, derived in the quadrant's settings) keeps the setup into the tiles that
# flat timing needs, and the constraints are read again after the repair. A guard of 0 leaves the pins
# as the constraints set them.
proc guard_tile_setup {guard} {
    if {$guard == 0} {
        return
    }
    set lines [loaded_constraints]
    set clock [mode_clock]
    set scale [loaded_time_scale $lines $clock]
    set uncertainty ""
    foreach line $lines {
        regexp "^set_clock_uncertainty -setup (-?\[0-9.\]+) $clock\$" $line -> uncertainty
    }
    if {$uncertainty eq ""} {
        error "hold_repair: the loaded constraints set no setup uncertainty on $clock"
    }
    set_clock_uncertainty -setup [expr {$uncertainty * $scale + $guard}] [tile_clock_pins]
}

# Keep the nets from the named input ports to their input buffers out of every repair
# A hold buffer on such a net delays every branch behind the input buffer. With the net kept, the
# hold repair pads the branches that are short, after the fork. The mark is kept in the database, so
# the repair after global routing keeps it too.
proc keep_port_nets {ports} {
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "hold_repair: no single port $name"
        }
        set net [get_nets -of_objects $port]
        set_dont_touch $net
        puts "hold_repair: net [get_full_name $net] of port $name kept out of the repairs"
    }
}

# A list of port names from an environment variable, empty where it is not set
proc optional_port_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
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
        resolve_output_hold
        puts "hold_repair: hold in [file tail $sdc]"
        report_worst_slack -min -digits 1
        raise_tile_hold_uncertainty $allowance
        if {$functional} {
            guard_tile_setup $::env(TILE_SETUP_GUARD)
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
