# Timing ECO on the routed database of the speed grade, whose cells include SLVT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(FLOW_RESULTS)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {R L SL} {
    foreach kind {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_*.lib*]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
set start 5_route
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
read_db $results/$start.odb
read_sdc $results/5_route.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted timing
# The extracted parasitics reach the timer only through a SPEF file. Timed straight after
# extraction, the wires count as empty, and hold reads 38 ps worse than it is.
define_process_corner -ext_model_index 0 X
proc extract {platform results} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_4_eco.spef
  read_spef $results/5_4_eco.spef
}
extract $platform $results
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Slew of the test controls
# Both modes hold scan_en and scan_mode constant, so the timer gives their trees no slew,
# yet scan_en switches between capture and shift. Their slews are counted, and repaired,
# with the case analysis lifted, as sign-off counts them.
proc slew_violations {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $count
}
set slews [slew_violations]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]

# Repair
# Fillers come out so that new and resized cells find room. Only the nets whose pins
# moved or changed lose their wires, and the router then rebuilds just those.
set setup_margin 0.0
set hold_margin 2.0
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0} {
  remove_fillers
  global_route -start_incremental
  if {$slews > 0} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/5_4_eco_drc.rpt -verbose 1
  filler_placement {FILLER* DECAP*}
  global_connect
  extract $platform $results
  puts [format "ECO: after, setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [slew_violations]]
}
report_tns
write_db $results/6_1_fill.odb
