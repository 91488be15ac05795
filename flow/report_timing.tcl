# Timing of a saved stage: worst paths, endpoints by module, design area
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach flavour {R L} {
  foreach kind {AO INVBUF OA SIMPLE} {
    foreach {corner tag} {slow SS fast FF} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_*.lib*]
    }
  }
  foreach {corner tag} {slow SS fast FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 12 -fields {fanout cap slew} -digits 1
report_design_area
