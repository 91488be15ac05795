# Synthesis of the speed grade 1G25 at SS: gatesyn tools/synth_1g25.tcl OUT_DIR RTL_FILES..
# CLK_PERIOD_PS gives the compute period, which the constraints read.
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
# RVT, LVT and SLVT. The first file sets the units (ps, fF), so the SRAM views, which
# are in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {R L SL}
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

# Cells left out, as in release 1.0
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# SLVT share
# The leakiest twin of a cell counts as this much larger, so that SLVT goes only where
# a path needs it.
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# Registers stay as written, named and in their own polarity. SYNTH_REGISTER_POLICY=free
# lets synthesis drop or join registers that are constant, equal or complementary from
# reset on (a trial of the starting utilization; sign-off's RTL check cannot follow it).
set_design_rules -same_polarity
set register_policy keep
if {[info exists ::env(SYNTH_REGISTER_POLICY)]} {
  set register_policy $::env(SYNTH_REGISTER_POLICY)
}
if {$register_policy eq "keep"} {
  set_register_policy keep
  set_keep_registers
} elseif {$register_policy ne "free"} {
  puts stderr "SYNTH_REGISTER_POLICY must be keep or free, not $register_policy"
  exit 1
}

# Design
read_rtl -top jilin_irx {*}$rtl_files
link_design jilin_irx

read_sdc -read_dir /opt/signoff constraints/jilin_irx_1g25.sdc

# Effort and goal stay the synthesizer's defaults; SYNTH_EFFORT and SYNTH_GOAL give others
# for trials of the starting utilization.
set synth_options {}
if {[info exists ::env(SYNTH_EFFORT)]} {
  lappend synth_options -effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_GOAL)]} {
  lappend synth_options -goal $::env(SYNTH_GOAL)
}
synthesize {*}$synth_options -stages $out_dir/stages
write_netlist $out_dir/jilin_irx.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
