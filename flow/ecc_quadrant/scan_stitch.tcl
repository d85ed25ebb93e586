# Quadrant scan chains

set block [ord::get_db_block]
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

# Deal the flip-flops to the chains in turn, west along the north strip and back east along the south one
# Every chain then leaves its last lock-up latch beside tile 7 and ends at its scan_out on the east edge.
set members [dict create]
set position 0
foreach entry [concat [lsort -integer -decreasing -index 1 $north] [lsort -integer -increasing -index 1 $south]] {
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

# Find the lock-up latch that drives a net, through buffers
proc latch_of {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match DLLx* $master]} { return $inst }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Stitch each chain's top segment between its last lock-up latch and its scan_out port buffer
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [[[$port getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set previous [$buffer_input getNet]
    set last_latch [latch_of $previous]
    if {$last_latch eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] is not driven by a lock-up latch"
    }

    # List the tiles and the latch behind each, as the RTL chains them
    set position 0
    foreach tile $tiles next [lrange $tiles 1 end] {
        set latch $last_latch
        if {$next ne ""} {
            set latch [latch_of [[$next findITerm "scan_in\[$chain\]"] getNet]]
        }
        if {$latch eq "NULL"} {
            error "scan stitch: no lock-up latch after [$tile getName] on chain $chain"
        }
        puts $order_file "$chain\t$position\t[$tile getName]"
        puts $order_file "$chain\t[incr position]\t[$latch getName]"
        incr position
    }

    # Run the segment through the top's flip-flops
    $buffer_input disconnect
    set count 0
    foreach inst [dict get $members $chain] {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "scan stitch: [$inst getName] is already on a chain"
        }
        $scan_input connect $previous
        set previous [pin_net $block [$inst findITerm QN] scan_top_${chain}_$count]
        puts $order_file "$chain\t$position\t[$inst getName]"
        incr position
        incr count
    }
    $buffer_input connect $previous
    lappend lengths $count
}
close $order_file
puts "scan stitch: top segments of [lsort -integer -unique $lengths] flip-flops after tile 7"

# Buffer scan_en at its port
source [file join [file dirname [info script]] .. scan_en_buffer.tcl]
