# Hand-off views of the final database, one view or corner a session
set view $::env(VIEW)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Abstract
# The layout tool blocks the notch too. scripts/abstract_lef.tcl gives it the L.
if {$view eq "lef"} {
  read_db $::env(FINAL_ODB)
  write_abstract_lef -bloat_occupied_layers $out/jilin_irx_tool.lef
  exit
}

# Libraries of the corner
# The SRAM views are typical only, so the same ones serve both corners.
set corner [dict get {spef SS sdc SS ss SS ff FF} $view]
foreach flavour {R L SL} {
  foreach file [list \
      SEQ_${flavour}VT_${corner}_nldm_220123.lib INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
      SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
      OA_${flavour}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(FINAL_ODB)

# Parasitics
if {$view eq "spef"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/jilin_irx.spef
  exit
}
read_spef $out/jilin_irx.spef

# Constraints after the tree
set ::clock_tree_built 1
if {$view eq "sdc"} {
  set ::env(SIGNOFF_MODE) $::env(MODE)
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/jilin_irx_$::env(MODE).sdc
  exit
}

# Timing model
# The clock's driving cell would be counted into every arc, so the model is written from
# the constraints without set_driving_cell.
read_sdc $out/jilin_irx_views.sdc
set_propagated_clock [all_clocks]
# The timer's options, so that the models time gates as sign-off does (see the file)
if {![info exists ::env(TIMING_MODEL_OPTIONS)]} {
  error "write_views: TIMING_MODEL_OPTIONS names no file of timer options"
}
source $::env(TIMING_MODEL_OPTIONS)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name jilin_irx_[string tolower $corner] -cell_name jilin_irx \
  $out/jilin_irx_[string tolower $corner].lib
