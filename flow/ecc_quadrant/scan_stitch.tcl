# Quadrant scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Find the tiles in index order
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_tile"} continue
    lappend tiles [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
    error "scan stitch: found [llength $tiles] ecc_tile instances, expected 8"
}
set clock_net [[[lindex $tiles 0] findITerm clk] getNet]
set tile_box [[lindex $tiles 0] getBBox]
set row_middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]

# Collect the top's scan flip-flops, north and south of the tiles
set north {}
set south {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] > $row_middle} {
        lappend north [list $inst $x]
    } else {
        lappend south [list $inst $x]
    }
}
set flop_count [expr {[llength $north] + [llength $south]}]
if {$flop_count < $chain_count} {
    error "scan stitch: only $flop_count scan flip-flops in the top"
}
puts "scan stitch: [llength $north] flip-flops north and [llength $south] south of the tiles"

# Deal the flip-flops to the chains in turn, east along the north strip and back west along the south one
# Every chain then starts at its scan_in on the west edge and ends beside tile 0, whose west edge takes
# the chain into the tiles.
set members [dict create]
set position 0
foreach entry [concat [lsort -integer -increasing -index 1 $north] [lsort -integer -decreasing -index 1 $south]] {
    dict lappend members [expr {$position % $chain_count}] [lindex $entry 0]
    incr position
}

# Find the net on a pin, making one for a pin that has none
proc pin_net {block pin name} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $pin connect $net
    }
    return $net
}

# Put a lock-up latch between a net and a tile's scan input
# The latch opens while the clock is low, so a bit launched on one side of a level boundary is held for half
# a period before the other side can take it, whatever the skew between the two levels' trees.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
proc lock_up {block master clock_net from_net to_pin name x} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $from_net
    [$latch findITerm CLK] connect $clock_net
    set output_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output_net
    $to_pin disconnect
    $to_pin connect $output_net
    set pin_box [$to_pin getBBox]
    $latch setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $latch setPlacementStatus PLACED
    return $latch
}

# Stitch each chain through the top's segment and the tiles in order
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile_input [[lindex $tiles 0] findITerm "scan_in\[$chain\]"]
    set previous [$tile_input getNet]
    if {$previous eq "NULL"} {
        error "scan stitch: [[lindex $tiles 0] getName] scan_in\[$chain\] is not connected"
    }
    set position 0
    foreach inst [dict get $members $chain] {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "scan stitch: [$inst getName] is already on a chain"
        }
        $scan_input connect $previous
        set previous [pin_net $block [$inst findITerm QN] scan_top_${chain}_$position]
        puts $order_file "$chain\t$position\t[$inst getName]"
        incr position
    }
    lappend lengths $position

    # Cross into each tile through a lock-up latch, beside tile 0's west edge or in the channel before the tile
    foreach tile $tiles index {0 1 2 3 4 5 6 7} {
        set tile_input [$tile findITerm "scan_in\[$chain\]"]
        if {$index > 0} {
            set previous [[[lindex $tiles [expr {$index - 1}]] findITerm "scan_out\[$chain\]"] getNet]
            if {$previous eq "NULL"} {
                error "scan stitch: tile [expr {$index - 1}] scan_out\[$chain\] is not connected"
            }
        }
        set x [expr {[[$tile getBBox] xMin] - 3 * $dbu}]
        set latch [lock_up $block $latch_master $clock_net $previous $tile_input scan_lockup_${chain}_$index $x]
        puts $order_file "$chain\t$position\t[$latch getName]"
        incr position
        puts $order_file "$chain\t$position\t[$tile getName]"
        incr position
    }
}
close $order_file
puts "scan stitch: top segments of [lsort -integer -unique $lengths] flip-flops, [expr {8 * $chain_count}] lock-up latches"

# Buffer scan_en at its port
source [file join [file dirname [info script]] .. scan_en_buffer.tcl]
