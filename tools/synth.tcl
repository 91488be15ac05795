# Synthesis of jilin_irx at SS: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# Threads
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Libraries at SS
# The first file sets the units (ps, fF), so the SRAM views, which are in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {R L}
if {[info exists ::env(SYNTH_FLAVOURS)]} {
  set flavours $::env(SYNTH_FLAVOURS)
}
foreach flavour $flavours {
  read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Cells left out
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the Q-output
# flops, the set/reset flop and the latches are barred. Scan flops and clock gates come
# only from the scan swap and the RTL wrappers. The fractional-drive cells are barred
# as in the layout, where they crowd the pins.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers stay as written, named and in their own polarity, so that sign-off can pair
# them with the RTL and the scan swap finds every one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top jilin_irx {*}$rtl_files
link_design jilin_irx

read_sdc -read_dir /opt/signoff constraints/jilin_irx.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/jilin_irx.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
