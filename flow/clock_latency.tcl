# Clock latency along the quadrant's tree

fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_insertion.tcl]
set corner $::env(LATENCY_CORNER)
set view [string map [list %corner% $corner] $::env(LATENCY_MACRO_LIBS)]
foreach file [list $::env(LATENCY_DB) $::env(LATENCY_SPEF) $::env(LATENCY_SDC) $view] {
    if {![file isfile $file]} {
        error "clock_latency: no file $file"
    }
}

# Read one corner's libraries and the tiles' view, then the routed layout and its wires
set process [read_corner_libraries $corner [list $view]]
read_db $::env(LATENCY_DB)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
set file [open $view]
set view_text [read $file]
close $file

# Find the one clock with a source, and its port
set clocks [get_clocks -quiet -filter "is_virtual == 0" *]
if {[llength $clocks] != 1} {
    error "clock_latency: expected one clock with a source, found [llength $clocks]"
}
set clock_name [get_name [lindex $clocks 0]]
set port_name [get_full_name [get_property [lindex $clocks 0] sources]]
puts "clock_latency: [file tail $::env(LATENCY_DB)] at $corner ($process) with [file tail $::env(LATENCY_SDC)],\
    clock $clock_name from port $port_name"

# Read the early and late arrival of the rising clock edge at a database pin
proc sta_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    get_pins $name/[[$iterm getMTerm] getName]
}
proc rise_arrival {iterm} {
    global clock_name
    set pin [sta_pin $iterm]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "clock_latency: no rising $clock_name arrival at [get_full_name $pin]"
    }
    list $early $late
}

# List the input pins on a net
proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Follow the port through its buffer into the clock mux, which drives clock_root
set block [ord::get_db_block]
set root [$block findInst clock_root]
if {$root eq "NULL"} {
    error "clock_latency: no clock_root"
}
set mux_out [[[$root findITerm A] getNet] getFirstOutput]
set port_loads [net_loads [[$block findBTerm $port_name] getNet]]
if {[llength $port_loads] != 1} {
    error "clock_latency: port $port_name drives [llength $port_loads] pins, expected its buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set mux_in [net_loads [[$port_buffer findITerm Y] getNet]]
if {[llength $mux_in] != 1 || [$mux_in getInst] ne [$mux_out getInst]} {
    error "clock_latency: [$port_buffer getName] does not drive the cell that drives clock_root alone"
}
set mux [$mux_out getInst]
puts "clock_latency: port buffer [$port_buffer getName] ([[$port_buffer getMaster] getName]), clock mux\
    [$mux getName] ([[$mux getMaster] getName]) pin [[$mux_in getMTerm] getName]"
lassign [rise_arrival [$port_buffer findITerm Y]] at(early,port) at(late,port)
lassign [rise_arrival $mux_out] at(early,mux) at(late,mux)

# Find the tiles in index order
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_tile"} continue
    lappend tiles [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
    error "clock_latency: found [llength $tiles] ecc_tile instances, expected 8"
}

# Collect the register clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
                lappend sinks $iterm
            } else {
                error "clock_latency: the tree below [$net getName] reaches [$iterm getInst] ([$master getName])"
            }
        }
    }
    return $sinks
}

# Time each tile's branch: trunk, tap to clk pin and the tile's own insertion, then the bank root,
# its delay chain and its leaf tree
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
    set tap [$block findInst clock_tap_$index]
    set bank [$block findInst clock_bank_$index]
    if {$tap eq "NULL" || $bank eq "NULL"} {
        error "clock_latency: no clock_tap_$index or clock_bank_$index"
    }
    set clk [$tile findITerm clk]
    if {[$clk getNet] ne [[$tap findITerm Y] getNet]} {
        error "clock_latency: [$tile getName]/clk is not on clock_tap_$index"
    }
    set pin [sta_pin $clk]
    set inside(early) [tree_delay $view_text ecc_tile clk min [get_property $pin slew_min_rise]]
    set inside(late) [tree_delay $view_text ecc_tile clk max [get_property $pin slew_max_rise]]

    # Walk the delay chain, each link the one load of the net before it
    set chain_out [$bank findITerm Y]
    set links 0
    while {1} {
        set loads [net_loads [$chain_out getNet]]
        if {[llength $loads] != 1 || ![string match clock_bank_${index}_delay* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set chain_out [[[lindex $loads 0] getInst] findITerm Y]
        incr links
    }
    foreach {name iterm} [list tap [$tap findITerm Y] clk $clk bank [$bank findITerm Y] chain $chain_out] {
        lassign [rise_arrival $iterm] at(early,$name) at(late,$name)
    }

    # Average the arrivals at the bank's registers
    set sinks [tree_sinks [$chain_out getNet]]
    if {![llength $sinks]} {
        error "clock_latency: bank $index reaches no register"
    }
    set at(early,leaf) 0.0
    set at(late,leaf) 0.0
    foreach sink $sinks {
        lassign [rise_arrival $sink] early late
        set at(early,leaf) [expr {$at(early,leaf) + $early / [llength $sinks]}]
        set at(late,leaf) [expr {$at(late,leaf) + $late / [llength $sinks]}]
    }

    foreach side {early late} {
        set tile_registers [expr {$at($side,clk) + $inside($side)}]
        lappend rows($side) [list $index $at($side,port) \
            [expr {$at($side,mux) - $at($side,port)}] \
            [expr {$at($side,tap) - $at($side,mux)}] \
            [expr {$at($side,clk) - $at($side,tap)}] \
            $inside($side) $tile_registers \
            [expr {$at($side,bank) - $at($side,tap)}] $links \
            [expr {$at($side,chain) - $at($side,bank)}] \
            [expr {$at($side,leaf) - $at($side,chain)}] [llength $sinks] \
            $at($side,leaf) [expr {$at($side,leaf) - $tile_registers}]]
    }
}

# Print one table a side, a row a tile and their mean
set heading [format "%-5s %6s %6s %6s %7s %7s %7s %6s %5s %6s %6s %5s %7s %7s" tile port mux trunk "tap-clk" \
    insert "tile-rg" bank cells chain leaf regs "top-rg" "top-tl"]
set row_format "%-5s %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %6.1f %5d %6.1f %6.1f %5d %7.1f %7.1f"
set mean_format "%-5s %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %6.1f %5.1f %6.1f %6.1f %5.0f %7.1f %7.1f"
puts ""
puts "clock_latency: columns in ps, with the constraints' derates"
puts "  port     $port_name to [$port_buffer getName]/Y"
puts "  mux      to [$mux getName]/Y"
puts "  trunk    to clock_tap_N/Y, through clock_root"
puts "  tap-clk  to the tile's clk pin"
puts "  insert   the tile's own insertion, from its view at the pin's slew"
puts "  tile-rg  the tile's registers, port to insert"
puts "  bank     clock_tap_N/Y to clock_bank_N/Y"
puts "  chain    through the bank's delay cells (cells of them)"
puts "  leaf     to the mean arrival of the bank's registers (regs of them)"
puts "  top-rg   that mean, from the port"
puts "  top-tl   top-rg less tile-rg"
foreach side {late early} {
    puts ""
    puts "clock_latency: $side arrival of the rising $clock_name edge at $corner"
    puts $heading
    set sums [lrepeat 13 0.0]
    foreach row $rows($side) {
        puts [format $row_format {*}$row]
        set sums [lmap sum $sums value [lrange $row 1 end] { expr {$sum + $value} }]
    }
    puts [format $mean_format mean {*}[lmap sum $sums { expr {$sum / 8} }]]
}
puts "clock_latency: done"
