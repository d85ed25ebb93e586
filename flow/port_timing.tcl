# Port timing of a routed level at one corner

fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(PORT_CORNER)

# Read one corner's libraries in the three thresholds, then the macros' views of the same corner
set process [read_corner_libraries $corner [optional_env PORT_MACRO_LIBS]]
read_db $::env(PORT_DB)

# Time the layout with the views' constraints, on sign-off's extraction where PORT_SPEF names it,
# as the views are written
read_sdc $::env(PORT_SDC)
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
set_propagated_clock [all_clocks]
set clocks [get_clocks -quiet *]
if {[llength $clocks] != 1} {
    error "port_timing: expected one clock in $::env(PORT_SDC), found [llength $clocks]"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
puts "port_timing: [[ord::get_db_block] getName] at $corner ($process), clock $clock of [format %g $period] ps"

# Give every sampled port a zero delay from the clock, so that each slack holds the port's own
# constraint or clock-to-output time, as the Liberty model states them at zero slew and load
set ports $::env(PORT_LIST)
foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "port_timing: no port $name"
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# Find the worst path of one kind and its clock edges
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    with_output_to_variable text { report_checks {*}$args -group_path_count 1 -format json }
    if {![regexp {"source_clock_edge": "(\w+)"} $text -> launch]
        || ![regexp {"target_clock_edge": "(\w+)"} $text -> capture]} {
        error "port_timing: no clock edges in the report of $args"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_property $path arrival] $launch $capture
}

# Write the setup and hold constraints of inputs and the late and early times of outputs
set file [open $::env(PORT_OUT) w]
puts $file "port\tdirection\tcheck\tdata\tlaunch\tcapture\tvalue_ps"
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach data {rise fall} {
        if {$direction eq "input"} {
            foreach {check side} {setup max hold min} {
                set found [worst -${data}_from $port -path_delay $side]
                if {![llength $found]} {
                    puts $file [join [list $name $direction $check $data - - none] "\t"]
                    continue
                }
                lassign $found slack arrival launch capture
                set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                puts $file [join [list $name $direction $check $data $launch $capture [format %.3f $value]] "\t"]
            }
        } else {
            foreach {check side} {late max early min} {
                set found [worst -${data}_to $port -path_delay $side]
                if {![llength $found]} {
                    puts $file [join [list $name $direction $check $data - - none] "\t"]
                    continue
                }
                lassign $found slack arrival launch capture
                puts $file [join [list $name $direction $check $data $launch $capture [format %.3f $arrival]] "\t"]
            }
        }
    }
    puts "port_timing: $name ($direction) timed"
}
close $file
puts "port_timing: [llength $ports] ports in $::env(PORT_OUT)"
