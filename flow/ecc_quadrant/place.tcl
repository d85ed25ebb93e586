# Quadrant port buffers

set block [ord::get_db_block]

# Buffer the ports here rather than in the flow's step, which would leave them out of the strips' fences
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Buffer the clock and reset inputs by hand, which buffer_ports passes over. The clocks take the
# trunk's strong low-threshold buffer, since both enter the tree's latency at every register.
foreach port {mclk scan_clk rst_n} cell [list $::env(CLOCK_TRUNK_CELL) $::env(CLOCK_TRUNK_CELL) BUFx4_ASAP7_75t_R] {
    insert_buffer -buffer_cell $cell -net $port -buffer_name ${port}_input -net_name ${port}_buffered
}

# The functional constraints hold scan_clk at 0, so repair would take its input as a constant net and
# resize or split it, and the shift mode's whole tree would then start from a slow edge. Keep its
# buffer and both of its nets as built.
# insert_buffer numbers the names that it is given, so the buffer is found from the port.
set port_net [[$block findBTerm scan_clk] getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1} {
    error "place: scan_clk should drive its input buffer alone, found [llength $loads] loads"
}
set port_buffer [[lindex $loads 0] getInst]
foreach item [list $port_buffer $port_net [[$port_buffer findITerm Y] getNet]] {
    $item setDoNotTouch 1
}
puts "place: [$port_buffer getName] and its nets kept as built"

# Fence each host and PHY port buffer with its tile's strip
set bus_widths {}
foreach term [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$term getName] -> base]} { dict incr bus_widths $base }
}
set fenced 0
foreach term [$block getBTerms] {
    if {![regexp {^((host|phy)_\w+)\[(\d+)\]$} [$term getName] -> base kind bit]} continue
    set index [expr {$bit / ([dict get $bus_widths $base] / 8)}]
    set group [$block findGroup [expr {$kind eq "phy" ? "north" : "south"}]_$index]
    foreach pin [[$term getNet] getITerms] {
        $group addInst [$pin getInst]
        incr fenced
    }
}
puts "place: $fenced port buffers fenced with their tiles"
