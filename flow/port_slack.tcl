# Port slack of a routed level

fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(SLACK_CORNER)

# Read one corner's libraries in the three thresholds, then the macros' views of the same corner
set process [read_corner_libraries $corner $::env(SLACK_MACRO_LIBS)]

# Read the routed layout and its parasitics
read_layout_abstracts $::env(SLACK_MACRO_LEFS)
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

# Read the constraints after the parasitics, with the clock tree taken as built
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
puts "port_slack: [[ord::get_db_block] getName] at $corner ($process) with $::env(SLACK_SDC)"

# Write the worst setup and hold slack through each sampled port
set file [open $::env(SLACK_OUT) w]
puts $file "port\tdirection\tcheck\tslack_ps\tother_end"
foreach name $::env(SLACK_PORTS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "port_slack: no port $name"
    }
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths $through $port -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            puts $file [join [list $name $direction $check none -] "\t"]
            continue
        }
        set path [lindex $paths 0]
        set other [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        puts $file [join [list $name $direction $check [format %.3f [get_property $path slack]] [get_full_name $other]] "\t"]
    }
    puts "port_slack: $name ($direction) timed"
}
close $file
puts "port_slack: [llength $::env(SLACK_PORTS)] ports in $::env(SLACK_OUT)"
