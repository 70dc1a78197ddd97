# Synthesis of Psaltery-TTE

# Take the run's settings from the make include
set top $::env(DESIGN_TOP)
set sources $::env(DESIGN_SOURCES)
set constraints $::env(DESIGN_SDC)
set out $::env(SYNTH_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first, so that it sets the units and gives the flip-flops
foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read the boundary driver that the constraints name
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the macros last
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x21} {
    read_liberty $library_dir/$macro.lib
}

# Bar RVT, flip-flops without a scan twin, latches, the scan flops themselves and the platform's weak cells
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the design, at another window size where one is asked for
if {$::env(HEADER_BYTES) ne ""} {
    read_rtl -parameter HEADER_BYTES=$::env(HEADER_BYTES)
}
read_rtl -top $top {*}$sources
set_flatten_separator /

# Keep every register of the text, storing its true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $constraints

# Build, and write the stages that guide the equivalence check
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
