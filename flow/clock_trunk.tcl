# Quadrant clock trunk

source [file join [file dirname [info script]] clock_wires.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(CLOCK_TRUNK_CELL)]
if {$buffer eq "NULL"} {
    error "clock_trunk: no cell $::env(CLOCK_TRUNK_CELL)"
}
set segment [expr {round($::env(CLOCK_TRUNK_SEGMENT) * $dbu)}]

# Find the tiles in index order, and the net from the clock mux to their clk pins
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_tile"} continue
    lappend tiles [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
    error "clock_trunk: found [llength $tiles] ecc_tile instances, expected 8"
}
set root_net [[[lindex $tiles 0] findITerm clk] getNet]
set mux_pin [$root_net getFirstOutput]
if {$mux_pin eq "NULL" || [[[$mux_pin getInst] getGroup] getName] ne "clock"} {
    error "clock_trunk: the tiles' clock net [$root_net getName] is not driven from the clock fence"
}
foreach tile $tiles {
    if {[[$tile findITerm clk] getNet] ne $root_net} {
        error "clock_trunk: [$tile getName]/clk is not on [$root_net getName]"
    }
}

# Put each tap in the lane above its tile's clk pin, and each node of the tree midway between its two
# children, so that every tap is the same wire length and the same number of cells from the root
set first_row_y [[[lindex $tiles 0] getBBox] yMax]
set lane_rows {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y > $first_row_y} { lappend lane_rows [list $y $row] }
}
set lane_rows [lrange [lsort -integer -index 0 $lane_rows] 0 1]
if {[llength $lane_rows] != 2} {
    error "clock_trunk: no lane of two rows above the tiles"
}
set level_nodes [list [lmap tile $tiles {
    set box [[$tile findITerm clk] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}]]
while {[llength [lindex $level_nodes end]] > 1} {
    set parents {}
    foreach {left right} [lindex $level_nodes end] {
        lappend parents [expr {($left + $right) / 2}]
    }
    lappend level_nodes $parents
}
set depth [expr {[llength $level_nodes] - 1}]

# Make one trunk cell on a lane row, and its output net. The flow sources this file inside a procedure,
# so the procedures below share their state in a namespace.
namespace eval ::clock_trunk {
    variable cells {}
    variable nets {}
}
set ::clock_trunk::buffer $buffer
set ::clock_trunk::lane_rows $lane_rows
set ::clock_trunk::segment $segment
proc trunk_cell {name x level} {
    set block [ord::get_db_block]
    lassign [lindex $::clock_trunk::lane_rows [expr {$level % 2}]] y row
    set inst [odb::dbInst_create $block $::clock_trunk::buffer $name]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::clock_trunk::cells $inst
    lappend ::clock_trunk::nets $net
    return $net
}

# Drive a child at x from a parent net at x0, with repeaters no more than a segment apart
proc trunk_arm {parent_net x0 x name level} {
    set count [expr {max(1, int(ceil(abs($x - $x0) / double($::clock_trunk::segment))))}]
    set net $parent_net
    for {set step 1} {$step < $count} {incr step} {
        set at [expr {$x0 + ($x - $x0) * $step / $count}]
        set next [trunk_cell ${name}_repeater_$step $at $level]
        [[[ord::get_db_block] findInst ${name}_repeater_$step] findITerm A] connect $net
        set net $next
    }
    return $net
}

# Build the root beside the mux and the tree down to the taps
set root_x [lindex $level_nodes end 0]
set root_out [trunk_cell clock_root $root_x $depth]
[[$block findInst clock_root] findITerm A] connect $root_net
set parents [list [list clock_root $root_x $root_out]]
for {set level [expr {$depth - 1}]} {$level >= 0} {incr level -1} {
    set children {}
    set index 0
    foreach entry $parents {
        lassign $entry parent_name parent_x parent_net
        foreach side {0 1} {
            set x [lindex $level_nodes $level [expr {2 * $index + $side}]]
            set name [expr {$level == 0 ? "clock_tap_[expr {2 * $index + $side}]" \
                : "clock_node_${level}_[expr {2 * $index + $side}]"}]
            set feed [trunk_arm $parent_net $parent_x $x $name $level]
            set net [trunk_cell $name $x $level]
            [[$block findInst $name] findITerm A] connect $feed
            lappend children [list $name $x $net]
        }
        incr index
    }
    set parents $children
}
puts "clock_trunk: [llength $::clock_trunk::cells] cells, $depth levels from clock_root to [llength $parents] taps"

# Give each tap a bank root beside it for the top's registers, so that the tree builder balances the
# registers among themselves and the tile's clk pin stays on the tap alone
set banks {}
foreach entry $parents index {0 1 2 3 4 5 6 7} {
    lassign $entry tap_name tap_x tap_net
    set bank_net [trunk_cell clock_bank_$index $tap_x 1]
    [[$block findInst clock_bank_$index] findITerm A] connect $tap_net
    lappend banks $bank_net
}
set trunk_cells $::clock_trunk::cells
set trunk_nets $::clock_trunk::nets

# Move each tile's clk pin to its tap, and every other sink of the mux's net to the bank of the tile whose
# span, with half a channel on each side, holds it: the tile's PHY register bank above it and its share of
# the south strip. The lock-up latches after each tile go on a root of their own, fed from that tile's
# tap, since each one passes a chain's bit from a tile's register to the next tile's in half a cycle:
# clocked with the banks, which wait out the tile's own insertion, that half cycle was 155 ps short at SS.
set latch_roots [lrepeat 8 ""]
set pitch [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMin]}]
set channel [expr {$pitch - [[[lindex $tiles 0] getMaster] getWidth]}]
set west [expr {[[[lindex $tiles 0] getBBox] xMin] - $channel / 2}]
set moved [lrepeat 8 0]
foreach pin [$root_net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || $inst eq [$block findInst clock_root]} continue
    set index [lsearch $tiles $inst]
    if {$index >= 0} {
        set target [lindex $parents $index 2]
    } else {
        set box [$inst getBBox]
        set index [expr {min(7, max(0, int(floor((([$box xMin] + [$box xMax]) / 2 - $west) / double($pitch)))))}]
        set target [lindex $banks $index]
        if {[regexp {^lockup\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
            if {[lindex $latch_roots $index] eq ""} {
                lassign [lindex $parents $index] tap_name tap_x tap_net
                lset latch_roots $index [trunk_cell clock_latch_$index $tap_x 1]
                [[$block findInst clock_latch_$index] findITerm A] connect $tap_net
            }
            set target [lindex $latch_roots $index]
        }
        lset moved $index [expr {[lindex $moved $index] + 1}]
    }

    # The synchronizer's flip-flops are kept as they are, which also bars a new clock net: lift that for the move
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $target
    $inst setDoNotTouch $kept
}
puts "clock_trunk: sinks moved to banks and latch roots 0 to 7: $moved"
set trunk_cells $::clock_trunk::cells
set trunk_nets $::clock_trunk::nets
if {"" in $latch_roots} {
    error "clock_trunk: a tap has no lock-up latches; the tree builder's list names a latch root for every tap"
}

# Move each latch root from its tap to the middle of its latches, which stand in the channels, so that
# the tree builder's tree below it stays short. The tap's net reaches it as a trunk net.
foreach net $latch_roots {
    set root [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $row]
        }
    }
    if {$nearest eq ""} {
        error "clock_trunk: no row under the latches of [$root getName]"
    }
    set row [lindex $nearest 1]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    $root setOrient [$row getOrient]
    $root setLocation [expr {$origin + ($x - $origin) / $site_width * $site_width}] [[$row getBBox] yMin]
}
set others [llength [$root_net getITerms]]
if {$others != 2} {
    error "clock_trunk: [$root_net getName] keeps [expr {$others - 2}] sinks besides clock_root"
}

# Legalize the trunk beside the placed cells, then fix it and keep repair off it
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
lappend trunk_nets $root_net
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    if {[regexp {^clock_(bank|latch)_} [$net getName]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}
puts "clock_trunk: [expr {[llength $trunk_nets] - 16}] trunk nets on $::env(CLOCK_TRUNK_LAYERS) at double width and spacing"
