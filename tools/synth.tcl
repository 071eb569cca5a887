lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, all three thresholds; LVT first, macros last
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# fractional drives crowd the tracks; scan flops and clock gates go in by hand; flops with Q have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

read_rtl -top hubli_tsd $sources

# registers keep their names and polarity, for the equivalence check and the register records
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Aim at 80% of the period with the 5% derate of sign-off: placement adds long wires across the strip, and its
# repair resizes and buffers but does not rebuild an adder that was mapped as a ripple chain.
set_layout_estimate -figures {aim 0.8 derate 0.05}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/hubli_tsd.v
