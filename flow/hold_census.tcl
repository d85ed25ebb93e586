# Hold census of a stage

fconfigure stdout -buffering line
source [file join [file dirname [info script]] libraries.tcl]
set task $::env(CENSUS_TASK)
set out $::env(CENSUS_OUT)
if {$task ni {buffers endpoints}} {
    error "hold_census: CENSUS_TASK is $task, not buffers or endpoints"
}
if {![file isfile $::env(CENSUS_DB)]} {
    error "hold_census: no database $::env(CENSUS_DB)"
}

# Time every endpoint's worst hold path at one corner
if {$task eq "endpoints"} {
    set corner $::env(CENSUS_CORNER)
    if {![file isfile $::env(CENSUS_SDC)]} {
        error "hold_census: no constraints $::env(CENSUS_SDC)"
    }
    set process [read_corner_libraries $corner [optional_env CENSUS_MACRO_LIBS]]
    read_db $::env(CENSUS_DB)

    # Estimate the wires from placement, and read the constraints again for the built tree's mean arrival
    source $platform/setRC.tcl
    source [file join [file dirname [info script]] clock_wires.tcl]
    set ::clock_tree_built 1
    read_sdc $::env(CENSUS_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    read_sdc $::env(CENSUS_SDC)
    puts "hold_census: endpoints of $::env(CENSUS_DB) at $corner ($process) with $::env(CENSUS_SDC)"

    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {![llength $ends]} {
        error "hold_census: no hold path in $::env(CENSUS_DB)"
    }
    set file [open $out w]
    puts $file "startpoint\tendpoint\tslack_ps"
    foreach end $ends {
        puts $file [join [list [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]] "\t"]
    }
    close $file
    puts "hold_census: [llength $ends] endpoints written to $out"
    puts "hold_census: done"
    exit 0
}

# List the hold buffers with their driver and the endpoints they feed
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name pins as the timer does, without the escapes
proc plain {name} {
    string map {\\ {}} $name
}
proc iterm_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Tell registers and buffers by their cell family
proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]
}
proc is_buffer {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# Find the driver of a net, upstream through buffers and inverters
proc driver_name {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [plain [$bterm getName]]
                }
            }
            return "undriven:[plain [$net getName]]"
        }
        set inst [$driver getInst]
        if {![is_buffer [$inst getMaster]]} {
            return [iterm_name $driver]
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return "undriven:[plain [$inst getName]]"
        }
        set net $next
    }
}

# Find the endpoints below a net, downstream through every cell that is not a register or macro
proc net_endpoints {net} {
    global endpoint_memo
    if {[info exists endpoint_memo($net)]} {
        return $endpoint_memo($net)
    }
    set endpoint_memo($net) {}
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [plain [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master]} {
            lappend ends [iterm_name $iterm]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend ends {*}[net_endpoints [$output getNet]]
            }
        }
    }
    set endpoint_memo($net) [lsort -unique $ends]
}

# Write one row a hold buffer
set file [open $out w]
puts $file "name\tmaster\tarea_um2\tdriver\tendpoints"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq ""} {
        error "hold_census: hold buffer $name has an open input or output"
    }
    set ends [net_endpoints $output]
    if {![llength $ends]} {
        set ends [list "none:[plain [$output getName]]"]
    }
    puts $file [join [list $name [$master getName] [format %.4f $area] [driver_name $input] [join $ends " "]] "\t"]
    incr count
}
close $file
puts "hold_census: $count hold buffers of $::env(CENSUS_DB) written to $out"
puts "hold_census: done"
