# ECO timing of the new flip-flops on sign-off's extraction

source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $::env(ECO_CORNER) $::env(ECO_MACRO_LIBS)
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

proc sta_name {inst} { string map {[ \\[ ] \\]} [$inst getName] }

# Read the chain table for each new flip-flop's neighbours
set file [open $::env(ECO_CHAINS)]
gets $file
set order {}
while {[gets $file line] >= 0} { lappend order [split $line "\t"] }
close $file

# Report the hops into and out of each new flip-flop and its data input, with both clocks' latency
foreach row $order {
    lassign $row chain position name
    if {![string match *first_fail_overflow* $name]} continue
    set flop [$block findInst $name]
    set before [lindex [lsearch -inline -index 1 -integer [lsearch -all -inline -index 0 $order $chain] [expr {$position - 1}]] 2]
    set after [lindex [lsearch -inline -index 1 -integer [lsearch -all -inline -index 0 $order $chain] [expr {$position + 1}]] 2]
    puts "eco_timing: flip-flop $name chain $chain between $before and $after"
    foreach {label from to} [list \
        hop_in [sta_name [$block findInst $before]]/CLK [sta_name $flop]/SI \
        hop_out [sta_name $flop]/CLK "[sta_name [$block findInst $after]]/SI" \
        data_in {} [sta_name $flop]/D] {
        foreach delay {min max} {
            set arguments [list -path_delay $delay -to [get_pins $to] -fields {input_pins} -digits 1]
            if {$from ne ""} { lappend arguments -from [get_pins $from] }
            puts "eco_timing: $label $delay"
            report_checks {*}$arguments
        }
    }
}

# Report the worst paths through the new cells and into the changed registers
set endpoints {}
foreach inst [$block getInsts] {
    if {[string match *first_fail_overflow* [$inst getName]] || [string match *csr_rsp_data\\\[2\\\]* [$inst getName]]} {
        lappend endpoints [get_pins [sta_name $inst]/D]
    }
}
foreach delay {min max} {
    puts "eco_timing: changed registers $delay"
    report_checks -path_delay $delay -to $endpoints -group_path_count 1 -endpoint_path_count 1 -digits 1 -format end
}
puts "eco_timing: done"
