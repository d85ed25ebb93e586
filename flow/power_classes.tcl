# Top power by cell class

fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(POWER_CORNER)
set view [string map [list %corner% $corner] $::env(POWER_MACRO_LIBS)]

# Read the activity file in an interpreter of its own
# The file sets one entry of ::so::activity a pin or port, {toggles a second, share of time high}, keyed
# by the name with / as a dot, and then applies them with timer commands of its own maker. Those
# commands are stubbed out here, and the entries applied below.
if {![file isfile $::env(POWER_ACTIVITY)]} {
    error "power_classes: no file $::env(POWER_ACTIVITY)"
}
set file [open $::env(POWER_ACTIVITY)]
set text [read $file]
close $file
set reader [interp create -safe]
foreach command {get_pins get_ports get_full_name} {
    $reader alias $command return {}
}
$reader eval {namespace eval ::so {}}
if {[catch {$reader eval $text} message]} {
    error "power_classes: cannot read $::env(POWER_ACTIVITY): $message"
}
set activity [$reader eval {array get ::so::activity}]
interp delete $reader
set entries [expr {[llength $activity] / 2}]
if {!$entries} {
    error "power_classes: no activity entries in $::env(POWER_ACTIVITY)"
}
foreach {name value} $activity {
    if {[llength $value] != 2 || ![string is double -strict [lindex $value 0]]
            || ![string is double -strict [lindex $value 1]]} {
        error "power_classes: cannot read the activity of $name in $::env(POWER_ACTIVITY): $value"
    }
}
array set toggles $activity
puts "power_classes: $entries activity entries from $::env(POWER_ACTIVITY)"

# Check the other inputs
foreach file [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_RECORD) $view] {
    if {![file isfile $file]} {
        error "power_classes: no file $file"
    }
}

# Read one corner's libraries and the tiles' view, the routed layout and the sign-off's extraction
set process [read_corner_libraries $corner [list $view]]
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# Read the constraints for the ports' loads and drivers
# The clocks are deleted again, since a clock's own activity would win over the file's on the pins
# between its port and the clock mux.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
delete_clock [all_clocks]
puts "power_classes: [file tail $::env(POWER_DB)] at $corner ($process), wires from $::env(POWER_SPEF)"

# Apply each entry to its pin or input port, in groups of equal activity
set per_unit [sta::time_ui_sta 1.0]
set groups [dict create]
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists toggles($key)]} {
        dict lappend groups [list pins {*}$toggles($key)] $pin
    }
}
foreach port [all_inputs] {
    set key [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists toggles($key)]} {
        dict lappend groups [list input_ports {*}$toggles($key)] $port
    }
}
dict for {group objects} $groups {
    lassign $group kind density duty
    set_power_activity -$kind $objects -density [expr {$density * $per_unit}] -duty $duty
}

# Check that every connected pin of a cell took its activity from the file
set annotated 0
set missing {}
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin net] eq "" || [get_property $pin direction] in {power ground}} continue
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } else {
            lappend missing [get_full_name $pin]
        }
    }
}
set fastest ""
foreach port [all_inputs] {
    if {[lindex [get_property $port activity] 2] ne "user"} {
        lappend missing [get_full_name $port]
    } elseif {$fastest eq "" || [lindex [get_property $port activity] 0] > [lindex [get_property $fastest activity] 0]} {
        set fastest $port
    }
}
if {[llength $missing]} {
    error "power_classes: [llength $missing] pins and ports have no activity in the file, such as [lrange $missing 0 4]"
}

# Check the units on the fastest input port
set name [get_full_name $fastest]
set check [lindex [get_property $fastest activity] 0]
set expected [lindex $toggles($name) 0]
if {abs($check - $expected) > 1e-6 * $expected} {
    error "power_classes: $name toggles $check times a second, the file says $expected"
}
puts "power_classes: $annotated pins and [llength [all_inputs]] inputs take their activity from the file,\
    $name at $check toggles a second"

# Collect the clock network's cells, downstream of the clock ports to the registers and tiles
set block [ord::get_db_block]
set clock_cells [dict create]
set queue {}
foreach name {mclk scan_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "power_classes: no port $name"
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
        if {[dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Sort every cell into its class
set class_of [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class tiles
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class hold
    } elseif {[dict exists $clock_cells $name]} {
        set class clock
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        set class registers
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set class fill
    } else {
        set class other
    }
    dict set class_of [string map {\\ {}} $name] $class
}

# Report every cell's power and add it up by class
with_output_to_variable report {report_power -instances [get_cells *] -digits 6}
set sums [dict create]
foreach class {hold clock registers other fill tiles} {
    dict set sums $class [list 0 0.0 0.0 0.0 0.0]
}
set rows 0
foreach line [split $report \n] {
    if {![regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> \
            internal switching leakage total name]} continue
    set name [string map {\\ {}} $name]
    if {![dict exists $class_of $name]} {
        error "power_classes: report_power names $name, which is not in the layout"
    }
    set class [dict get $class_of $name]
    dict set sums $class [lmap sum [dict get $sums $class] value [list 1 $internal $switching $leakage $total] {
        expr {$sum + $value}
    }]
    incr rows
}
if {$rows != [dict size $class_of]} {
    error "power_classes: report_power gave $rows cells of [dict size $class_of]"
}

# Check the sum against the design's own total
with_output_to_variable report {report_power -digits 6}
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> - - - design_total]} {
    error "power_classes: no Total row in report_power"
}
set cell_total [tcl::mathop::+ {*}[lmap class [dict keys $sums] { lindex [dict get $sums $class] 4 }]]
if {abs($cell_total - $design_total) > 1e-3 * $design_total} {
    error "power_classes: the cells add up to $cell_total W, report_power's total is $design_total W"
}

# Print the classes in mW, the top's own cells and then the tiles
proc add {a b} {
    lmap x $a y $b { expr {$x + $y} }
}
proc row {title values} {
    puts [format "%-30s %7d %10.3f %10.3f %10.4f %10.3f" $title [lindex $values 0] \
        {*}[lmap value [lrange $values 1 end] { expr {$value * 1e3} }]]
}
set other [add [dict get $sums other] [dict get $sums fill]]
set top [add [add [dict get $sums hold] [dict get $sums clock]] [add [dict get $sums registers] $other]]
puts ""
puts [format "%-30s %7s %10s %10s %10s %10s" "class (mW)" cells internal switching leakage total]
row "hold buffers" [dict get $sums hold]
row "clock tree" [dict get $sums clock]
row "registers" [dict get $sums registers]
row "other logic" $other
row "  of which fill, decap, taps" [dict get $sums fill]
row "top's own cells" $top
row "tiles" [dict get $sums tiles]
row "all" [add $top [dict get $sums tiles]]

# Compare the top's own cells with the sign-off's quadrant less its eight tiles
set record [open $::env(POWER_RECORD)]
set figures [dict create]
foreach line [lrange [split [string trim [read $record]] \n] 1 end] {
    lassign [split $line ,] name figure value
    dict set figures $name,$figure $value
}
close $record
foreach key {ecc_quadrant,power_mw ecc_tile,power_mw} {
    if {![dict exists $figures $key]} {
        error "power_classes: no $key in $::env(POWER_RECORD)"
    }
}
set quadrant [dict get $figures ecc_quadrant,power_mw]
set tile [dict get $figures ecc_tile,power_mw]
set signoff_top [expr {$quadrant - 8 * $tile}]
set here [expr {[lindex $top 4] * 1e3}]
puts ""
puts [format "power_classes: top's own cells %.3f mW; sign-off's quadrant %.2f mW less eight tiles of %.2f mW\
    leaves %.3f mW (%+.3f mW here)" $here $quadrant $tile $signoff_top [expr {$here - $signoff_top}]]
puts "power_classes: done"
