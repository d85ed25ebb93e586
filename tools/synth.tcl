# Slow-corner synthesis

# Take the top, constraints, output folder and sources from the command line
lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

# Read the SS libraries in three thresholds
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Bar cells the layout avoids, latches, and flip-flops without a scan twin
# Every register must map to DFFHQN, which the layout swaps for SDFH. DFFHQx4 has Q and no scan
# version, and the asynchronous DFFASRHQN has none either. A level with scan lock-up latches names
# their cell in SYNTH_LOCKUP_LATCH, and only that latch is freed.
set latches {DLL*}
if {[info exists ::env(SYNTH_LOCKUP_LATCH)]} {
    set latches [list DLLx2* DLLx3* {*}[lsearch -all -inline -not -exact \
        {DLLx1_ASAP7_75t_R DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_SL} $::env(SYNTH_LOCKUP_LATCH)]]
}
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* {*}$latches \
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Gate the clocks of enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# Write the netlist, the equivalence hints and reports
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
puts "synthesis of $top written to $out_dir"
