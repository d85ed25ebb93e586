# Clock mux without the consensus term
#
# Synthesis maps the clock select to OA222 with a third, consensus term (mclk | scan_clk), so that each
# clock enters the cell on two pins. Timing then takes the early arc through one pin and the late arc
# through the other, which the cell's rising output never mixes, and every path from a port to a
# register of that clock loses the difference from its hold slack (55 against 91 ps at FF in shift
# mode, in run 12's tree). The term is redundant by the consensus theorem, whatever the select does,
# so the cell is rebuilt as OA22 on the other two terms, and each clock enters it once.

set block [ord::get_db_block]
set clock_nets [list [[$block findBTerm mclk] getNet] [[$block findBTerm scan_clk] getNet]]

# The mux is the one cell that both clock ports reach
set reached {}
foreach net $clock_nets {
    lappend reached [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
}
set both [lmap name [lindex $reached 0] { expr {$name in [lindex $reached 1] ? $name : [continue]} }]
if {[llength $both] != 1} {
    error "clock_mux: expected one cell on both mclk and scan_clk, found [llength $both]"
}
set mux [$block findInst [lindex $both 0]]
set name [$mux getName]
if {![string match OA222x2_* [[$mux getMaster] getName]]} {
    error "clock_mux: $name is a [[$mux getMaster] getName], not an OA222x2"
}

# Sort its terms into the consensus term and the two select terms
set clock_names [lsort [lmap net $clock_nets { $net getName }]]
set select_terms {}
foreach term {A B C} {
    set nets [lmap pin {1 2} { [$mux findITerm $term$pin] getNet }]
    if {"NULL" in $nets} {
        error "clock_mux: $name/$term has an open input"
    }
    if {[lsort [lmap net $nets { $net getName }]] eq $clock_names} {
        set consensus $term
    } else {
        lappend select_terms $nets
    }
}
if {![info exists consensus] || [llength $select_terms] != 2} {
    error "clock_mux: $name has no consensus term of mclk and scan_clk"
}
set output [[$mux findITerm Y] getNet]

# Rebuild it under its own name
# Take the low threshold of the tree's own cells, since the mux's delay counts into every register's latency
set master [[ord::get_db] findMaster OA22x2_ASAP7_75t_L]
odb::dbInst_destroy $mux
set select [odb::dbInst_create $block $master $name]
foreach term {A B} nets $select_terms {
    foreach pin {1 2} net $nets {
        [$select findITerm $term$pin] connect $net
    }
}
[$select findITerm Y] connect $output
puts "clock_mux: $name rebuilt as [$master getName] without its consensus term $consensus"
