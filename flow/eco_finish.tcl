# ECO layout outputs

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Find the masters without signal pins, which the netlist leaves out
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}

# Write the database, DEF, netlist and extraction
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog $::env(ECO_RESULTS)/6_final.v -remove_cells $physical
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_RESULTS)/6_final.spef
puts "eco_finish: wrote the database, DEF, netlist and SPEF to $::env(ECO_RESULTS), [llength $physical] physical-only masters left out of the netlist"
