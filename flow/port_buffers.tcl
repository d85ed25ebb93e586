# Port buffers at their pins
#
# The port buffering ahead of global placement leaves each port buffer where the placer finds the
# wire shortest, and on a net from a pin to one far load that is anywhere along the way: in release 1.2's
# tile most input buffers stood next to their loads, up to 68 um from the pin (csr_rsp_data[4]). The
# tile's timing views give each pin its total load as one capacitance, while flat timing gives the
# parent's driver the same net as resistance and capacitance, so those long port nets read hold up to
# 7.2 ps better and setup up to 11.7 ps worse through the views than flat. With each buffer at its pin,
# the port net is a few microns of wire into one buffer's input, which a single capacitance describes,
# and the long wire lies behind the buffer, inside the tile's own arcs.
#
# This runs after global placement, before the flow's design repair and legalisation: each input
# port's single load and each output port's driver, when it is a buffer, moves into the core next to
# its pin, and the legaliser then gives it the nearest free site. The clock pin is left to the tree.

set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_buffer_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The buffer that a port's net joins it to, or nothing
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set iterms {}
    foreach iterm [$net getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        lappend iterms $iterm
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        return ""
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set wanted [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
    if {[[$iterm getMTerm] getIoType] ne $wanted || ![port_buffer_is_buffer $inst]} {
        return ""
    }
    return $inst
}

set moved 0
set unbuffered {}
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] == 0} continue
    set name [$bterm getName]
    if {$name eq "clk"} continue
    set inst [port_buffer_of $bterm]
    if {$inst eq ""} {
        lappend unbuffered $name
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set old [$inst getLocation]
    set step [expr {(abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $step)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts [format "port buffers: %d moved to their pins, the farthest by %.1f um" $moved $farthest]
if {[llength $unbuffered] > 0} {
    puts "port buffers: [llength $unbuffered] ports with loads and no port buffer: [lrange $unbuffered 0 9]"
}
if {$moved == 0} {
    error "port buffers: no port buffer found"
}
