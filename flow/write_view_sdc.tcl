# Constraints view of one mode and corner

fconfigure stdout -buffering line
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set source_sdc $::env(VIEW_SDC)
set layout $::env(VIEW_DB)

# Read one corner's libraries in the three thresholds, then the macros' views of the same corner
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_211120.lib.gz
    }
}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
    foreach pattern $::env(VIEW_MACRO_LIBS) {
        read_liberty [string map [list %corner% $corner] $pattern]
    }
}
read_db $layout

# Time the routed layout on its extracted wires
# The constraints are read once to find the clock nets and again on the extracted wires, as in the
# stage reports, because the port budgets count from the clock arrival that those wires give.
set ::clock_tree_built 1
read_sdc $source_sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $source_sdc

# Read the source constraints as text
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# Read the early and late arrival of a clock at a pin, by the clock edge and the pin's transition
proc clock_arrivals {pin clock} {
    set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set found {}
    foreach {- name mark rise fall} [regexp -all -inline {\((\S+) ([\^v])\) r (\S+) f (\S+)} $text] {
        if {$name ne $clock} continue
        set edge_time [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
        foreach transition {rise fall} times [list $rise $fall] {
            if {[scan $times %f:%f early late] == 2} {
                dict set found $mark,$transition [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
            }
        }
    }
    return $found
}

# Pick the reference register of each clock as sign-off picks it
# Sign-off's timer counts the lock-up latches into the mean at their opening edge, while the layout
# tool's reading of at_mean_arrival takes rising-edge flip-flops alone and can land on another
# register, so the same rule is applied here instead.
proc reference_register {clock} {
    set sinks {}
    foreach edge {rise fall} {
        foreach kind {-edge_triggered -level_sensitive} {
            foreach pin [all_registers -clock_pins -${edge}_clock $clock $kind] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_macro]} continue
                if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
                set arrivals [clock_arrivals $pin $clock]
                set active [dict filter $arrivals key *,$edge]
                if {![dict size $active]} continue
                set early [tcl::mathfunc::min {*}[lmap times [dict values $active] { lindex $times 0 }]]
                set late [tcl::mathfunc::max {*}[lmap times [dict values $active] { lindex $times 1 }]]
                dict set sinks [get_full_name $pin] [list [expr {($early + $late) / 2}] $arrivals]
            }
        }
    }
    if {![dict size $sinks]} {
        error "write_view_sdc: $clock has no propagated arrival at any register of [[ord::get_db_block] getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap {name sink} $sinks { lindex $sink 0 }]] / [dict size $sinks]}]
    set ranked {}
    dict for {name sink} $sinks {
        set arrivals [lindex $sink 1]
        if {![dict exists $arrivals ^,rise]} continue
        lassign [dict get $arrivals ^,rise] early late
        lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] $name $early $late]
    }
    if {![llength $ranked]} {
        error "write_view_sdc: $clock reaches no register of [[ord::get_db_block] getName] on a rising edge"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - name early late
    list $name $early $late $mean [dict size $sinks]
}

# Find the reference register of each budget clock
set references {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        lassign [reference_register $clock] pin early late mean count
        dict set references $variable [list $clock $pin $early $late]
        puts [format "write_view_sdc: %s at %s, %s corner: reference %s, early %.2f ps, late %.2f ps, mean of %d registers %.2f ps" \
            $clock [[ord::get_db_block] getName] $corner $pin $early $late $count $mean]
    }
}
if {![dict size $references]} {
    error "write_view_sdc: $source_sdc counts no budget from at_mean_arrival"
}

# Write each budget as a number against the clock at its port
# A reference pin moves an input's arrival, or an output's required time, by the reference register's
# late arrival in a -max delay and its early arrival in a -min one, so inputs add that arrival and
# outputs take it off.
set mode [file rootname [file tail $source_sdc]]
set output [list \
    "# Generated by flow/write_view_sdc.tcl from $layout and $source_sdc; do not edit" \
    "# One file for each mode and corner. Every port delay below holds the clock arrival at one reference" \
    "# register at the $corner corner ($process), with the derates below, so time each corner with its own file." \
    "# A -max delay holds the late arrival and a -min delay the early one. Input delays are the budget plus" \
    "# that arrival, output delays the budget less it." \
    ""]
set resolved 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable]} {
        lassign [dict get $references $variable] clock pin early late
        lappend output "# Reference register of $clock at the $corner corner, nearest the mean arrival of the level's" \
            "# registers and latches with macros left out: $pin" \
            [format "# %s reaches it at %.2f ps early and %.2f ps late." $clock $early $late]
        continue
    }
    set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.+)$}
    if {[regexp $pattern $line -> indent command variable side budget targets]} {
        if {![dict exists $references $variable]} {
            error "write_view_sdc: \$$variable is not set from at_mean_arrival in: $line"
        }
        lassign [dict get $references $variable] clock pin early late
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
        lappend output [format "%s%s -clock %s %s %.2f %s" $indent $command $clock $side $delay $targets]
        incr resolved
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
        error "write_view_sdc: no rule to resolve: $line"
    }
    foreach variable [dict keys $references] {
        if {[string first "\$$variable" $line] >= 0} {
            error "write_view_sdc: no rule to resolve: $line"
        }
    }
    lappend output $line
}

# Write the file, with no blank line doubled where a line was taken out
set output [lmap line $output {
    if {$line eq "" && [info exists last] && $last eq ""} continue
    set last $line
}]
file mkdir [file dirname $::env(VIEW_OUT)]
set file [open $::env(VIEW_OUT) w]
puts $file [join $output "\n"]
close $file
puts "write_view_sdc: $resolved port delays resolved, $mode at $corner in $::env(VIEW_OUT)"
