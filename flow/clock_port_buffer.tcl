# A buffer at the clock pin, ahead of the tree
#
# The tree builder puts the tree's root buffer at the middle of the registers, so the clock port's
# net ran 56 to 64 um from the tile's clk pin to it (tile trials r3 and s1). The timing views give
# that net's load as one pin capacitance, while flat timing gives the tap that drives the pin its
# resistance and capacitance, and reads the root's input slew from it (35 ps at FF against the 17 ps
# that the tap delivers): the views then read hold on every input about 0.7 ps better at FF than flat
# timing (tile s1 on quadrant q2). A buffer at the pin makes the port's net a few microns into one
# input, and the tree is built behind it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL"} {
    error "clock_port_buffer: no port $::env(CLOCK_PORT)"
}
set made [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net $::env(CLOCK_PORT) \
    -buffer_name clock_port_buffer -net_name clock_port_buffered]
set inst [$block findInst [get_name $made]]
if {$inst eq "NULL"} {
    error "clock_port_buffer: the buffer was not made"
}
set pin [$port getBBox]
set master [$inst getMaster]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
detailed_placement
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
set location [$inst getLocation]
puts [format "clock_port_buffer: %s %s at (%.3f, %.3f) um beside %s" [$master getName] \
    [$inst getName] [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}] $::env(CLOCK_PORT)]
