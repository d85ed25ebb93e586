# Tile hook after global placement: buffer scan_en at its port, then put every port buffer at its pin

set here [file dirname [info script]]
source [file join $here .. scan_en_buffer.tcl]
source [file join $here .. port_buffers.tcl]
