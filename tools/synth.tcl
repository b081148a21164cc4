# Synthesis with gatesyn

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Read the slow corner, LVT first because flops and clock buffers take the first Vt
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Read the macros last, since the first library sets the units
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# Bar the weak cells, the scan flops that layout swaps in, and DFFHQx4,
# which has no scan equivalent
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_*}

# Keep every register of the text with its own polarity, so that the
# equivalence and sign-off checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

read_rtl -top $top {*}$env(SYNTH_SOURCES)

# Leave the test ports free, as the slice's layout does
set free_test_ports 1
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
