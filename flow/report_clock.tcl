# Insertion delay, skew and slew at every register and macro clock pin
# Sign-off's clock figures count one level of registers only, so this reads all of them.
# Sourced by a stage, it reads the loaded corners (late arrivals from the slow one, early
# from the fast one). Run alone, it loads one corner, CORNER = SS, TT or FF.
if {[[ord::get_db] getChip] eq "NULL"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag $::env(CORNER)
  foreach flavour {R L} {
    foreach kind {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_*.lib*]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_db $::env(STAGE_ODB)
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Sinks by kind
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $cell]} {
      lappend macros $pin
    } elseif {![string match ICG* $cell]} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

proc summary {pins property} {
  set values [lsort -real [lmap pin $pins { get_property $pin $property }]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

# Late and early arrival of the rising edge, with the derates
puts [format "%-5s %-6s %-9s %6s %8s %8s %8s %8s %9s" clock edge sinks count min mean max spread "max slew"]
foreach clock [lmap item [all_clocks] { get_name $item }] {
  lassign [clock_sinks $clock] registers macros
  foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
    foreach {kind pins} [list registers $registers macros $macros] {
      if {![llength $pins]} {
        continue
      }
      lassign [summary $pins $property] count low mean high
      set slew [lindex [summary $pins slew_max_rise] 3]
      puts [format "%-5s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $clock $edge $kind $count $low \
        $mean $high [expr {$high - $low}] $slew]
    }
  }
}
