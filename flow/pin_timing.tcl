# Slack and transition at every tile pin

# Read the quadrant flat, or with FLAT_TILE_VIEW as the tiles' view. Flat, a pin's figures are read at its
# loads: those inside the tile for an input, those in the top for an output, where the view's pin stands.
set ::tag pin_timing
source [file join [file dirname [info script]] quadrant_session.tcl]

set viewed [expr {$tile_view ne ""}]
set reading [expr {$viewed ? "view" : "flat"}]
if {[info exists ::env(PIN_PLAIN_TILES)] && $::env(PIN_PLAIN_TILES) ne ""} {
    append reading " with plain $::env(PIN_PLAIN_TILES)"
}

# Take the constraints' extra hold uncertainty off the tiles' clock pins with the view
# That allowance is derived from this comparison, so the view is compared alone.
if {$viewed} {
    set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ecc_tile" *] -filter "lib_pin_name == clk"]
    if {[llength $clock_pins] != [llength $tiles]} {
        fail "found [llength $clock_pins] clock pins on [llength $tiles] tiles"
    }
    unset_clock_uncertainty -hold $clock_pins
    puts "$::tag: the tiles' clock pins keep the clock's own hold uncertainty"
}

# Take the derates off inside the tiles for the record's breakdown
# PIN_PLAIN_TILES=all clears them on every cell and net of the tiles, =clock on their clock trees alone
# (the tree builder's buffers, the clock gates and their nets).
set plain [expr {[info exists ::env(PIN_PLAIN_TILES)] ? $::env(PIN_PLAIN_TILES) : ""}]
if {$plain ne ""} {
    if {$viewed || $plain ni {all clock}} {
        fail "PIN_PLAIN_TILES=$plain needs the flat reading and one of all, clock"
    }
    set cells {}
    foreach tile $tiles {
        set at [dict get $pattern $tile]
        if {$plain eq "clock"} {
            set inside [concat [get_cells -quiet -filter "ref_name =~ ICG*" $at/*] [get_cells -quiet $at/clkbuf_*] \
                [get_cells -quiet $at/clkload*]]
        } else {
            set inside [get_cells $at/*]
        }
        lappend cells {*}$inside
    }
    set nets {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend nets {*}[get_nets -quiet -of_objects $pin]
        }
    }
    if {$plain eq "clock"} {
        foreach tile $tiles {
            lappend nets {*}[get_nets [dict get $pattern $tile]/clk]
        }
    }
    foreach side {-early -late} {
        set_timing_derate $side -cell_delay 1.0 $cells
        set_timing_derate $side -net_delay 1.0 $nets
    }
    puts "$::tag: derates taken off [llength $cells] cells and [llength $nets] nets inside the tiles ($plain)"
}

# A pin's figure, or none where no path passes it
proc figure {object property} {
    set value [get_property $object $property]
    if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
        return none
    }
    return $value
}

# The worst (least) of figures, none where all are none
proc least {values} {
    set known [lsearch -all -inline -not -exact $values none]
    if {![llength $known]} {
        return none
    }
    return [tcl::mathfunc::min {*}$known]
}
proc most {values} {
    set known [lsearch -all -inline -not -exact $values none]
    if {![llength $known]} {
        return none
    }
    return [tcl::mathfunc::max {*}$known]
}

# Leaf pins and ports on a net other than its drivers
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            lappend loads $port
        }
    }
    return $loads
}

# The objects where a pin's figures are read, and the objects where its transition is read
proc pin_objects {tile pin direction} {
    global viewed pattern
    set full [dict get $pattern $tile]/[string map {[ \\[ ] \\]} $pin]
    set object [get_pins $full]
    if {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $object]
        if {![llength $net]} {
            return [list {} {}]
        }
        return [list [net_loads $net] $object]
    }
    if {$viewed} {
        return [list $object $object]
    }
    set net [get_nets -quiet $full]
    if {![llength $net]} {
        return [list {} {}]
    }
    set loads [net_loads $net]
    return [list $loads $loads]
}

set path $::env(PIN_TABLE)
set file [open $path.part w]
puts $file [join {tile pin direction edge setup hold slew_max slew_min loads} \t]
set rows 0
set empty 0
foreach tile $tiles {
    set names {}
    foreach pin [get_pins [dict get $pattern $tile]/*] {
        set name [get_full_name $pin]
        dict set names [string range $name [string length $tile/] end] [get_property $pin direction]
    }
    if {![dict size $names]} {
        fail "tile $tile shows no pins"
    }
    foreach pin [lsort -dictionary [dict keys $names]] {
        set direction [dict get $names $pin]
        if {$pin eq "clk"} {
            set direction clock
        }
        lassign [pin_objects $tile $pin [expr {$direction eq "output" ? "output" : "input"}]] objects slewed
        if {![llength $objects]} {
            incr empty
        }
        foreach edge {rise fall} {
            set setup [least [lmap object $objects { figure $object slack_max_$edge }]]
            set hold [least [lmap object $objects { figure $object slack_min_$edge }]]
            set slew_max [most [lmap object $slewed { figure $object slew_max_$edge }]]
            set slew_min [least [lmap object $slewed { figure $object slew_min_$edge }]]
            if {$direction eq "clock"} {
                set setup [least [lmap object $slewed { figure $object arrival_max_$edge }]]
                set hold [least [lmap object $slewed { figure $object arrival_min_$edge }]]
            }
            puts $file [join [list $tile $pin $direction $edge $setup $hold $slew_max $slew_min [llength $objects]] \t]
            incr rows
        }
    }
}
close $file
file rename -force $path.part $path
puts "$::tag: $reading reading, $rows rows for [llength $tiles] tiles in $path, $empty pins with no load"
puts "$::tag: done in [expr {[clock seconds] - $started}] s"
