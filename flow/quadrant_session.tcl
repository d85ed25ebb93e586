# Quadrant timing session with resolved port budgets

# The tiles are read as netlists with their parasitics, or where FLAT_TILE_VIEW names a Liberty view, as
# that view. The caller sets ::tag, the prefix of every line printed.
fconfigure stdout -buffering line
set started [clock seconds]
puts "$::tag: mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"

proc fail {message} {
    puts "$::tag: FAIL $message"
    exit 1
}

# Count a net's loads across the hierarchy
# get_pins sees the net's own level only, so a net that leaves its module takes report_net's count.
proc has_loads {net} {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        return 1
    }
    with_output_to_variable report { report_net [get_full_name $net] }
    if {![regexp {Number of loads: (\d+)} $report -> loads]} {
        fail "report_net [get_full_name $net] gave no count of loads"
    }
    return [expr {$loads > 0}]
}

# Check every input before reading any
set libraries $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_view [expr {[info exists ::env(FLAT_TILE_VIEW)] ? $::env(FLAT_TILE_VIEW) : ""}]
set tile_netlist [expr {$tile_view eq "" ? $::env(FLAT_TILE_NETLIST) : ""}]
set tile_spef [expr {$tile_view eq "" ? $::env(FLAT_TILE_SPEF) : ""}]
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set without_top_spef [expr {[info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1"}]
if {![llength $libraries]} {
    fail "no Liberty files given (FLAT_LIBS)"
}
if {$top_spef eq "" && !$without_top_spef} {
    fail "no top SPEF given (FLAT_TOP_SPEF); set FLAT_NO_TOP_SPEF=1 to time the top without its wires"
}
set tile_inputs [expr {$tile_view eq "" ? [list $tile_netlist $tile_spef] : [list $tile_view]}]
foreach path [list {*}$libraries $top_netlist {*}$tile_inputs $sdc {*}$top_spef] {
    if {$path eq "" || ![file readable $path]} {
        fail "missing input file '$path'"
    }
}

# Read the libraries and link both netlists flat, or the top with the tiles' view
puts "$::tag: reading [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
if {$tile_view eq ""} {
    puts "$::tag: linking $top_netlist with $tile_netlist"
    read_verilog $tile_netlist
} else {
    puts "$::tag: linking $top_netlist with the tiles' view $tile_view"
    read_liberty $tile_view
}
if {![link_design ecc_quadrant]} {
    fail "link_design ecc_quadrant"
}

# Refuse cells that no library knows, unless they connect to nothing (taps and fill)
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $cell]]} {
        dict incr boxes [get_property $cell ref_name]
    }
}
if {[dict size $boxes]} {
    fail "cells with no Liberty view: $boxes"
}

# Find the tile instances, each with cells of its own
set tiles [lsort [lmap tile [get_cells -hierarchical -filter "ref_name == ecc_tile"] { get_full_name $tile }]]
if {![llength $tiles]} {
    fail "the netlist holds no instance of ecc_tile"
}
set pattern {}
foreach tile $tiles {
    dict set pattern $tile [string map {[ \\[ ] \\]} $tile]
    if {$tile_view ne ""} continue
    if {![llength [get_cells -quiet [dict get $pattern $tile]/*]]} {
        fail "tile $tile has no cells, so $tile_netlist does not define module ecc_tile"
    }
}
puts "$::tag: [llength $tiles] tiles: [join $tiles {, }]"

# Read each tile's parasitics under its own instance, then the top's
# FLAT_TILE_PATHS replaces the instance list, so that a wrong path can be shown to fail.
set spef_paths [expr {$tile_view eq "" ? $tiles : {}}]
if {$tile_view eq "" && [info exists ::env(FLAT_TILE_PATHS)] && [string trim $::env(FLAT_TILE_PATHS)] ne ""} {
    set spef_paths $::env(FLAT_TILE_PATHS)
}
foreach path $spef_paths {
    puts "$::tag: reading $tile_spef for $path"
    if {[catch {read_spef -path $path $tile_spef} message]} {
        fail "read_spef -path $path $tile_spef stopped ($message); the path must name an instance of ecc_tile"
    }
}
if {$without_top_spef} {
    puts "$::tag: NOTE No top SPEF was given (FLAT_NO_TOP_SPEF=1), so the top's nets carry pin loads only, and the annotation check covers the tiles alone."
} else {
    puts "$::tag: reading $top_spef for the top"
    read_spef $top_spef
}

# Sort the drivers that lack parasitics by level
# A driver whose net has no load (an unused adder output, say) needs none and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create top,none 0 top,part 0 tile,none 0 tile,part 0]
set found {}
set listed {}
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set kind [expr {$partly eq "" ? "none" : "part"}]
        dict set found $kind $count
        dict set listed $kind 0
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$kind eq ""} {
        fail "report_parasitic_annotation printed '$line' ahead of any count"
    }
    dict incr listed $kind
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "report_parasitic_annotation names '$name', which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![has_loads $net]} continue
    set plain [string map {\\ {}} $name]
    set level top
    foreach tile $tiles {
        if {[string first $tile/ $plain] == 0} {
            set level tile
            break
        }
    }
    dict incr missing $level,$kind
    if {[dict get $missing $level,$kind] <= 5} {
        puts "$::tag: no parasitics ($kind) at $level driver $plain"
    }
}
if {[lsort [dict keys $found]] ne {none part} || $found ne $listed} {
    fail "report_parasitic_annotation gave counts $found but listed $listed"
}
dict for {key count} $missing {
    lassign [split $key ,] level kind
    puts "$::tag: unannotated $level $kind $count"
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set judged [dict get $missing tile,none]
if {!$without_top_spef} {
    set judged [expr {$judged + [dict get $missing tile,part] + [dict get $missing top,none] + [dict get $missing top,part]}]
}
if {$judged > $limit} {
    fail "$judged drivers with loads lack parasitics (limit $limit); check the SPEF files and the instance paths given to read_spef"
}

# Read constraints without port budgets as they are (FLAT_CONTEXT=1), such as an integrator's context
if {[info exists ::env(FLAT_CONTEXT)] && $::env(FLAT_CONTEXT) eq "1"} {
    puts "$::tag: reading $sdc as it is"
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    # Read the constraints ahead of their port budgets, with the clocks propagated
    # The port budgets count from the mean clock arrival at the top's own registers. In the quadrant's own
    # timing the tiles are hardened blocks, which that mean leaves out; flat, every tile register would count
    # too, so the reference is found here among the top's registers instead.
    set file [open $sdc]
    set text [read $file]
    close $file
    set budgets [string first "source /opt/signoff/sdc.tcl" $text]
    set references [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text]
    if {$budgets < 0 || [llength $references] == 0} {
        fail "$sdc has no port budgets counted by at_mean_arrival"
    }
    set reference_clock [lindex $references 1]
    foreach {call clock} $references {
        if {$clock ne $reference_clock} {
            fail "$sdc counts budgets from both $reference_clock and $clock"
        }
    }
    set build $::env(FLAT_WORK)
    set head_sdc [file join $build $::env(FLAT_MODE)_$::env(FLAT_CORNER)_clocks.sdc]
    set file [open $head_sdc w]
    puts -nonewline $file [string range $text 0 [expr {$budgets - 1}]]
    close $file
    puts "$::tag: reading the clocks of $sdc"
    read_sdc $head_sdc
    set_propagated_clock [all_clocks]

    # Pick the top register nearest the mean of the top's registers, midway between early and late
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $reference_clock -edge_triggered] {
        set name [get_full_name $pin]
        set inside 0
        foreach tile $tiles {
            if {[string first $tile/ [string map {\\ {}} $name]] == 0} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        with_output_to_variable report { report_arrival -digits 3 $pin }
        if {![regexp "\\($reference_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
            fail "no rising $reference_clock arrival at $name"
        }
        dict set arrivals $name [expr {($early + $late) / 2.0}]
        dict set edges $name [list $early $late]
    }
    if {![dict size $arrivals]} {
        fail "no top register is clocked by $reference_clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked [lsort -real -index 0 [lmap {name time} $arrivals { list [expr {abs($time - $mean)}] $name }]]
    set reference [lindex $ranked 0 1]
    puts [format "$::tag: reference %s at %.1f ps, mean of %d top registers %.1f ps" $reference \
        [dict get $arrivals $reference] [dict size $arrivals] $mean]

    # Write the port budgets as numbers from that register's arrival at this corner
    # Sign-off moves an input's arrival, or an output's required time, by the reference's late arrival in a
    # -max delay and its early one in a -min delay, and gives no reconvergence credit to a port path. The
    # layout tool, given the reference pin itself, takes the late arrival for a -min output delay and credits
    # the common clock path, which read the PHY write outputs about 40 ps worse at FF than sign-off.
    lassign [dict get $edges $reference] reference_early reference_late
    set lines {}
    set resolved 0
    set delay_pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.+)$}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
        if {[regexp "^\\s*set\\s+(\\w+)\\s+\\\[at_mean_arrival $reference_clock\\\]\\s*\$" $line -> variable]} {
            set budget_variable $variable
            continue
        }
        if {[regexp $delay_pattern $line -> indent command variable side budget targets]} {
            if {![info exists budget_variable] || $variable ne $budget_variable} {
                fail "$sdc: \$$variable is not set from at_mean_arrival in: $line"
            }
            set arrival [expr {$side eq "-max" ? $reference_late : $reference_early}]
            set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
            lappend lines [format "%s%s -clock %s %s %.3f %s" $indent $command $reference_clock $side $delay $targets]
            incr resolved
            continue
        }
        if {[regexp {at_mean_arrival|\{\*\}\$} $line]} {
            fail "$sdc: no rule to resolve: $line"
        }
        lappend lines $line
    }
    if {!$resolved} {
        fail "$sdc: no port delay was resolved"
    }
    puts [format "$::tag: %d port delays resolved from %s, early %.1f ps, late %.1f ps" $resolved $reference \
        $reference_early $reference_late]
    set budget_sdc [file join $build $::env(FLAT_MODE)_$::env(FLAT_CORNER)_budgets.sdc]
    set file [open $budget_sdc w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    set ::clock_tree_built 1
    puts "$::tag: reading $sdc with its budgets counted from $reference"
    read_sdc $budget_sdc
    set_propagated_clock [all_clocks]
}
