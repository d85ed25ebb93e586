# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net to drive the scan enables"
}

# Replace each DFFHQN with the SDFH of the same size and threshold
# odb cannot swap masters whose pins differ, so each flip-flop is rebuilt under its own name.
# Flip-flops whose names match SCAN_EXCLUDE stay as they are, such as a synchronizer's stages.
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
            error "[$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Let scan_en open every clock gate, so that gated flip-flops shift too
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set ties {}
foreach gate $gates {
    set test_pin [$gate findITerm SE]
    set tie [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $scan_enable
    if {$tie ne "NULL" && $tie ni $ties} {
        lappend ties $tie
    }
}

# Remove the tie cells left with nothing to drive
foreach tie $ties {
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
}

puts "scan swap: $swapped flip-flops now SDFH, $kept left out, [llength $gates] clock gates enabled by scan_en"
