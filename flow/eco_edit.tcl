# ECO edit and incremental route of the routed quadrant

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Load the timing, without which the router could not close the edit
# Run without it, the router left 1,400 to 2,500 violations in the configuration fences after each
# call, however the new cells were placed; with the clocks known it routed clean in a few rounds.
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries slow $::env(ECO_MACRO_LIBS)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Open an incremental routing session before any edit
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
puts $report "kind\tname\tmaster\tdetail"

proc fail {message} {
    puts "eco_edit: FAIL $message"
    exit 1
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name in the start layout" }
    return $inst
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Read the patch
set rows {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {$line ne ""} { lappend rows [split $line "\t"] }
}
close $file
puts "eco_edit: [llength $rows] rows in $::env(ECO_PATCH)"

# Resolve a reference of the patch to a net of the layout
set new_nets [dict create]
proc net_of {reference} {
    global block new_nets
    lassign $reference kind first second
    switch $kind {
        driver {
            set net [[inst_of $first] findITerm $second]
            if {$net eq "NULL"} { fail "$first has no pin $second" }
            set net [$net getNet]
            if {$net eq "NULL"} { fail "$first/$second drives no net" }
            return $net
        }
        port {
            set port [$block findBTerm $first]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on port $first" }
            return [$port getNet]
        }
        new {
            if {![dict exists $new_nets $first]} {
                if {[$block findNet $first] ne "NULL"} { fail "net $first is already in the start layout" }
                dict set new_nets $first [odb::dbNet_create $block $first]
            }
            return [dict get $new_nets $first]
        }
        default { fail "reference $reference is not supported" }
    }
}

# Take each tile's index from a register name
proc tile_of {name} {
    if {![regexp {^tile\\\[(\d+)\\\]} $name -> index]} { fail "$name names no tile" }
    return $index
}

# Create the gates of the cones and the new flip-flops
# A new flip-flop is the scan flip-flop of its tile's first-fail record, which the layout swapped in.
set created {}
set tile_of_cell [dict create]
foreach row $rows {
    lassign $row kind name master detail
    if {$kind eq "cell"} {
        set cell_master [$db findMaster $master]
        set tile [tile_of $detail]
    } elseif {$kind eq "register"} {
        set tile [tile_of $name]
        set neighbour [inst_of "tile\\\[$tile\\\].u_csr.first_fail_valid\$_SDFFE_PP0P_"]
        set cell_master [$neighbour getMaster]
    } else {
        continue
    }
    if {$cell_master eq "NULL"} { fail "no master $master" }
    if {[$block findInst $name] ne "NULL"} { fail "instance $name is already in the start layout" }
    set inst [odb::dbInst_create $block $cell_master $name]
    lappend created $inst
    dict set tile_of_cell $name $tile
    puts $report "added\t$name\t[$cell_master getName]\ttile $tile"
}
puts "eco_edit: created [llength $created] cells"

# Connect the new cells, and move the changed registers' data pins to their new cones
set rewired {}
set old_nets {}
foreach row $rows {
    set kind [lindex $row 0]
    if {$kind ni {pin rewire}} continue
    lassign $row kind name pin
    set net [net_of [lrange $row 3 end]]
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
    if {$kind eq "rewire"} {
        set old [$iterm getNet]
        if {$old eq "NULL"} { fail "$name/$pin is unconnected in the start layout" }
        $iterm disconnect
        lappend old_nets $old
        lappend rewired [$iterm getInst]
        puts $report "rewired\t$name\t[[[$iterm getInst] getMaster] getName]\t$pin from [$old getName] to [$net getName]"
    }
    $iterm connect $net
}
puts "eco_edit: [llength $rewired] register pins rewired"

# Remove the old gates that nothing reads any more, with their own unread inputs
set removed 0
set lost_loads {}
proc drop_unread {net} {
    global report removed lost_loads
    lappend lost_loads [$net getName]
    if {[llength [$net getBTerms]] > 0} return
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr readers }
    }
    if {$readers > 0 || [llength $drivers] != 1} return
    set driver [[lindex $drivers 0] getInst]
    if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [string match SDF* [[$driver getMaster] getName]]} return
    set inputs {}
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    puts $report "removed\t[$driver getName]\t[[$driver getMaster] getName]\t[join [$driver getLocation] { }]"
    incr removed
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { drop_unread $input }
}
foreach net $old_nets { drop_unread $net }
puts "eco_edit: removed $removed old gates that nothing reads"

# Aim each new cell at the middle of the old pins that it connects, then at its new neighbours
set target [dict create]
foreach inst $created {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [lsearch -exact $created $other_inst] >= 0} continue
            if {[[$other_inst getMaster] isBlock]} {
                lappend points [center [$other getBBox]]
            } else {
                lappend points [center [$other_inst getBBox]]
            }
        }
    }
    if {[llength $points]} {
        set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
        dict set target [$inst getName] [list $x $y]
    }
}
foreach inst $created {
    if {[dict exists $target [$inst getName]]} continue
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $target $name]} { lappend neighbours [dict get $target $name] }
        }
    }
    if {![llength $neighbours]} { fail "[$inst getName] connects no placed cell" }
    dict set target [$inst getName] [lindex $neighbours 0]
}

# Clear the fill inside the fences that take new cells, keeping a note of each filler
set fences {}
foreach inst $created {
    set group [$block findGroup csr_[dict get $tile_of_cell [$inst getName]]]
    if {$group eq "NULL"} { fail "no configuration fence for [$inst getName]" }
    $group addInst $inst
    if {[lsearch -exact $fences $group] < 0} { lappend fences $group }
}
set fillers {}
foreach group $fences {
    set boxes [lmap box [[$group getRegion] getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
}
puts "eco_edit: [llength $fillers] fillers lifted from [llength $fences] fences"

# Legalize the new cells beside their targets, with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
        dict set statuses [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $created {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}

# Clock each new flip-flop from the nearest leaf of its tile's bank
proc bank_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
set new_flops {}
foreach inst $created {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
foreach inst $new_flops {
    set tile [dict get $tile_of_cell [$inst getName]]
    set bank [inst_of clock_bank_$tile]
    set here [center [$inst getBBox]]
    set best ""
    foreach leaf [bank_leaves [[$bank findITerm Y] getNet]] {
        set driver [net_driver $leaf]
        set span [distance $here [center [$driver getBBox]]]
        if {$best eq "" || $span < [lindex $best 1]} { set best [list $leaf $span] }
    }
    if {$best eq ""} { fail "bank $tile has no leaf" }
    [$inst findITerm CLK] connect [lindex $best 0]
    puts $report "clock\t[$inst getName]\t[[lindex $best 0] getName]\tleaf driver [format %.1f [expr {[lindex $best 1] / 1000.0}]] um away"
}

# Read the chain table
set chains [dict create]
set file [open $::env(ECO_CHAINS_IN)]
gets $file header
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $file

# Stitch each new flip-flop after the nearest flip-flop of the top's segment of a chain
# The top's segment follows the last lock-up latch. The new flip-flop takes that member's scan
# output net, which may pass hold buffers on its way, and the next member's scan input takes the
# new flip-flop's output.
foreach inst $new_flops {
    set here [center [$inst getBBox]]
    set best ""
    dict for {chain members} $chains {
        set start [expr {[lsearch -regexp $members {lockup}] < 0 ? 0 : [lindex [lsearch -all -regexp $members {lockup}] end] + 1}]
        for {set position $start} {$position < [llength $members]} {incr position} {
            set member [inst_of [lindex $members $position]]
            set span [distance $here [center [$member getBBox]]]
            if {$best eq "" || $span < [lindex $best 2]} { set best [list $chain $position $span] }
        }
    }
    lassign $best chain position span
    set members [dict get $chains $chain]
    set member [inst_of [lindex $members $position]]
    set output [[$member findITerm QN] getNet]
    if {$position + 1 < [llength $members]} {
        set next [[inst_of [lindex $members [expr {$position + 1}]]] findITerm SI]
    } else {
        set next ""
        foreach iterm [$output getITerms] {
            if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} { set next $iterm }
        }
        if {$next eq ""} { fail "chain $chain ends in no scan_out buffer" }
    }
    set scan_net [$next getNet]
    [$inst findITerm SI] connect $scan_net
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$member findITerm SE] getNet]
    dict set chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
    puts $report "scan\t[$inst getName]\tchain $chain\tafter [$member getName] ([format %.1f [expr {$span / 1000.0}]] um), scan input [$scan_net getName], enable [[[$inst findITerm SE] getNet] getName]"
}

# Repair the scan-enable nets that the new flip-flops load, with scan_en free
# Both modes hold scan_en constant, so the timer gives those nets no transition. Every other net and
# every start cell is held, so the repair can only buffer these nets.
set enable_nets {}
foreach inst $new_flops {
    set net [[$inst findITerm SE] getNet]
    if {[lsearch -exact $enable_nets $net] < 0} { lappend enable_nets $net }
}
set held_nets {}
foreach net [$block getNets] {
    if {[lsearch -exact $enable_nets $net] < 0 && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
set added [expr {[llength [$block getInsts]] - $before}]
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }
set_case_analysis 0 [get_ports scan_en]
puts "eco_edit: design repair of [llength $enable_nets] scan-enable nets with scan_en free added $added cells"
foreach net $enable_nets {
    puts $report "scan_enable\t[$net getName]\t-\t[llength [$net getITerms]] pins"
}
if {$added} { fail "the design repair added $added cells, which this script does not place" }

# Write the chain table with the new flip-flops in place
set file [open $::env(ECO_CHAINS_OUT) w]
puts $file "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $file "$chain\t$position\t$name"
        incr position
    }
}
close $file

# Put back each filler whose place is still free
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell_master [$db findMaster $master]
    set x1 [expr {$x + [$cell_master getWidth]}]
    set free 1
    foreach inst $created {
        set box [$inst getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $cell_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        puts $report "filler_removed\t$name\t$master\t$x $y"
    }
}
puts "eco_edit: [expr {[llength $fillers] - $restored}] fillers gave way to new cells, $restored put back"

# Fill the gaps that the new cells left
filler_placement -prefix ECO1_FILLER_ $::env(ECO_FILL_CELLS)
set gap_fillers 0
foreach inst [$block getInsts] {
    if {[string match ECO1_FILLER_* [$inst getName]]} {
        puts $report "filler_added\t[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] { }]"
        incr gap_fillers
    }
}
puts "eco_edit: $gap_fillers fillers laid in the gaps"
check_placement -verbose

# Connect the supplies of the new cells and of the fillers laid again
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { fail "$open_supplies supply pins are not connected" }

# Report each new cell's place and its distance from its target
foreach inst $created {
    lassign [$inst getLocation] x y
    lassign [dict get $target [$inst getName]] tx ty
    puts $report "placed\t[$inst getName]\t[[$inst getMaster] getName]\t$x $y [expr {abs($x - $tx) + abs($y - $ty)}]"
}

# Write the database and the new nets for the routing step
set file [open $::env(ECO_NETS) w]
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { puts $file [$net getName] }
    }
}
foreach name $lost_loads {
    if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file
close $report

# Route the new and changed nets, keeping the other wires where the router lets them stay
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_DIR)/antennas.log
write_db $::env(ECO_DB)
puts "eco_edit: wrote $::env(ECO_DB)"
