# Flat timing of the quadrant and its tiles

set ::tag flat_timing
source [file join [file dirname [info script]] quadrant_session.tcl]

# Group the paths by where they start and end
set top_cells [get_cells * -filter "ref_name != ecc_tile"]
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set tile_cells {}
foreach tile $tiles {
    dict set tile_cells $tile [get_cells [dict get $pattern $tile]/*]
}
set all_tile_cells [concat {*}[dict values $tile_cells]]
group_path -name top -from $top_starts -to $top_ends
group_path -name top_to_tile -from $top_starts -to $all_tile_cells
group_path -name tile_to_top -from $all_tile_cells -to $top_ends
set groups {top top_to_tile tile_to_top tile_to_tile}
set index 0
foreach tile $tiles {
    set others [concat {*}[dict values [dict remove $tile_cells $tile]]]
    if {[llength $others]} {
        group_path -name tile_to_tile -from [dict get $tile_cells $tile] -to $others
    }
    set group inside_tile$index
    group_path -name $group -from [dict get $tile_cells $tile] -to [dict get $tile_cells $tile]
    lappend groups $group
    puts "flat_timing: group $group is $tile"
    incr index
}

# Report setup and hold over the whole quadrant
puts "flat_timing: timing the paths"
foreach side {max min} check {setup hold} {
    set failing {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
        dict set failing [get_full_name [get_property $end endpoint]] 1
    }
    puts [format "flat_timing: %s worst %.1f tns %.1f failing %d" $check [worst_slack -$side] \
        [total_negative_slack -$side] [dict size $failing]]
}

# Report the worst path and the failing endpoints of each group
foreach side {max min} check {setup hold} {
    foreach group $groups {
        set ends [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]
        if {![llength $ends]} {
            puts "flat_timing: $check group $group none"
            continue
        }
        set end [lindex $ends 0]
        set failing [find_timing_paths -path_delay $side -path_group $group -slack_max 0 \
            -group_path_count 100000000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "flat_timing: %s group %s worst %.1f tns %.1f failing %d from %s to %s" $check $group \
            [get_property $end slack] $total [llength $failing] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# List the endpoints that no constraint reaches
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts -nonewline $unconstrained
set count 0
if {[string trim $unconstrained] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> count]} {
    fail "check_setup printed no count of unconstrained endpoints"
}
puts "flat_timing: unconstrained endpoints $count"

# Print the worst paths of each group
set paths $::env(FLAT_PATH_COUNT)
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "flat_timing: done in [expr {[clock seconds] - $started}] s"
