# Hardened block's clock insertion from its timing view

# Read a macro view's clock tree delay table at a slew
proc tree_delay {text cell pin kind slew} {
    set at [string first "cell (\"$cell\")" $text]
    if {$at < 0} {
        set at [string first "cell ($cell)" $text]
    }
    if {$at < 0} {
        error "clock_insertion: no cell $cell in the macro views"
    }
    set at [string first "pin(\"$pin\")" $text $at]
    if {$at < 0} {
        error "clock_insertion: no pin $pin of $cell in the macro views"
    }
    set end [string first "\n    pin(" $text [expr {$at + 1}]]
    set group [string range $text $at $end]
    set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\((\w+)\) \{\s+values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $group -> template values]} {
        error "clock_insertion: no ${kind}_clock_tree_path table on $cell/$pin"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*?index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "clock_insertion: no index for template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values]} {
        error "clock_insertion: table $template of $cell/$pin has [llength $values] values for [llength $index] slews"
    }

    # Interpolate between the nearest slews, and extrapolate past the ends
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
