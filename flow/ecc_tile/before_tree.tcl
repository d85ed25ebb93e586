# Tile hook before the clock tree: the clock wires' estimate, then a buffer at the clk pin

set here [file dirname [info script]]
source [file join $here .. clock_wires.tcl]
source [file join $here .. clock_port_buffer.tcl]
