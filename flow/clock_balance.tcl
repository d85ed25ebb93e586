# Bank delay against the tiles' insertion

source [file join [file dirname [info script]] clock_insertion.tcl]

set block [ord::get_db_block]
set cell $::env(CLOCK_BANK_DELAY_CELL)
set view [file join $::env(TILE_VIEWS) ecc_tile_slow.lib]
set file [open $view]
set view_text [read $file]
close $file

# Time the slow corner alone, where the tree builder balanced the trees
set scene [lsearch -inline [lmap item [sta::scenes] { $item name }] slow]
if {$scene eq ""} {
    error "clock_balance: no slow corner among [lmap item [sta::scenes] { $item name }]"
}
set clock [lindex [get_clocks mclk] 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival and slew of the rising clock at a pin
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::clock_balance_scene -digits 3 $pin]
    if {![regexp {\(mclk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock_balance: no rising mclk arrival at [get_full_name $pin]"
    }
    return $late
}
set ::clock_balance_scene $scene

# Find a pin by its instance and terminal in the database
proc sta_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    get_pins $name/[[$iterm getMTerm] getName]
}

# Register clock pins below a net, through the tree builder's buffers and inverters
proc bank_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                lappend sinks [sta_pin $iterm]
            }
        }
    }
    return $sinks
}

proc mean_late {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
    expr {$total / [llength $pins]}
}

# Hang each lock-up latch that stands far from its leaf on a nearer leaf of the same root
# The tree builder clusters a root's latches into leaves by its own estimate, and in run 17 one leaf in the
# channel at y 100 um also took two latches 144 and 159 um away in the south strip, which it reached at
# 66.7 ps of slew at TT against sign-off's 60 ps. A latch more than CLOCK_LATCH_REACH from the buffer that
# drives it moves to the nearest buffer of its root's tree that drives latches, where that one is nearer.
# Distances are taken between the cells' centres, along x plus along y.
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc cell_distance {a b} {
    lassign [cell_centre $a] ax ay
    lassign [cell_centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_LATCH_REACH) * $dbu}]
set rehung 0
for {set index 0} {$index < 8} {incr index} {
    set root [$block findInst clock_latch_$index]
    if {$root eq "NULL"} {
        error "clock_balance: no latch root clock_latch_$index"
    }
    # Walk the tree below the root: each buffer that drives latches is a leaf, with its latches' pins
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        set pins {}
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend queue $load
            } elseif {[regexp {^DLL} $master]} {
                lappend pins $iterm
            } else {
                error "clock_balance: the tree of latch root $index drives [$load getName] ($master)"
            }
        }
        if {[llength $pins]} {
            lappend leaves [list $driver $pins]
        }
    }
    set latches [tcl::mathop::+ {*}[lmap leaf $leaves { llength [lindex $leaf 1] }]]
    if {$latches != 16} {
        error "clock_balance: latch root $index reaches $latches latches, expected 16"
    }
    foreach leaf $leaves {
        lassign $leaf driver pins
        foreach iterm $pins {
            set latch [$iterm getInst]
            set distance [cell_distance $latch $driver]
            if {$distance <= $reach} continue
            set nearest [list $distance $driver]
            foreach other $leaves {
                set other_distance [cell_distance $latch [lindex $other 0]]
                if {$other_distance < [lindex $nearest 0]} {
                    set nearest [list $other_distance [lindex $other 0]]
                }
            }
            lassign $nearest new_distance target
            if {$target eq $driver} {
                puts [format "clock_balance: latch %s stands %.1f um from its leaf %s, and no leaf is nearer" \
                    [$latch getName] [expr {$distance / double($dbu)}] [$driver getName]]
                continue
            }
            $iterm disconnect
            $iterm connect [[$target findITerm Y] getNet]
            incr rehung
            puts [format "clock_balance: latch %s from leaf %s (%.1f um) to %s (%.1f um)" [$latch getName] \
                [$driver getName] [expr {$distance / double($dbu)}] [$target getName] [expr {$new_distance / double($dbu)}]]
        }
    }
}
puts "clock_balance: $rehung latches moved to a nearer leaf"
estimate_parasitics -placement

# Delay each bank until its registers' mean arrival reaches its tile's registers, the arrival at the
# tile's clk pin and the tile's own insertion from its view, plus the chosen offset. Each step puts one buffer at the head of
# the bank's root. The first is the trunk's strong cell, which takes over the tree's top level, so that
# each later one drives a single buffer and adds a small step. The steps stop once the gap left is under
# half of what the last step took.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_tile"} continue
    lappend tiles [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set added 0
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
    set bank [$block findInst clock_bank_$index]
    if {$bank eq "NULL" || $tile eq ""} {
        error "clock_balance: no bank root clock_bank_$index or no tile $index"
    }
    set tile_pin [sta_pin [$tile findITerm clk]]
    set slew [get_property $tile_pin slew_max_rise]
    set target [expr {[late_arrival $tile_pin] + [tree_delay $view_text ecc_tile clk max $slew] \
        + $::env(CLOCK_BANK_OFFSET)}]
    set head [[$bank findITerm Y] getNet]
    set sinks [bank_sinks $head]
    set gap [expr {$target - [mean_late $sinks]}]
    set start $gap
    set step $::env(CLOCK_BANK_DELAY_STEP)
    set steps 0
    while {$gap > $step / 2} {
        set loads [lmap iterm [$head getITerms] {
            if {![$iterm isInputSignal]} continue
            sta_pin $iterm
        }]
        set buffer [insert_buffer -buffer_cell [expr {$steps ? $cell : $::env(CLOCK_TRUNK_CELL)}] \
            -load_pins $loads -buffer_name clock_bank_${index}_delay -net_name clock_bank_${index}_delayed]
        estimate_parasitics -placement
        set after [expr {$target - [mean_late $sinks]}]
        set step [expr {$gap - $after}]
        set gap $after
        incr steps
        if {$step <= 0} {
            error "clock_balance: a delay buffer on bank $index took no time off the gap"
        }
    }
    incr added $steps
    puts [format "clock_balance: bank %d, %d registers, %.1f ps short of tile %d at first, %d buffers, %+.1f ps left" \
        $index [llength $sinks] $start $index $steps $gap]
}
puts "clock_balance: $added delay buffers of $cell"

source [file join [file dirname [info script]] repair_after_tree.tcl]
