# Functional ECO on the final database of the release
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {R L} {
    foreach kind {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_*.lib*]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set route_args {-droute_end_iter 64 -verbose 1}
set fillers {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L}
set physical {TAPCELL* FILLER* DECAP*}

proc is_physical {inst physical} {
  set master [[$inst getMaster] getName]
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Extracted timing
# As in the release's timing ECO, the extracted parasitics reach the timer through a
# SPEF file.
define_process_corner -ext_model_index 0 X
proc extract {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Router violations in a report of detailed_route
proc drc_count {report} {
  if {![file exists $report]} {
    error "ECO: router report $report is missing"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Pins and places of every signal net, to find the nets that an edit touched
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets whose pins changed lose their wires, so that the router rebuilds them alone
proc clear_changed_wires {block before} {
  set changed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Only new and resized cells move: every other placed cell is locked around the placers.
# The new logic is first spread by the global placer at the flow's density. The tracker
# sits in the crowded middle of the block, and the legalizer alone heaps the new cells
# there, more than the router can wire.
proc place_changed {block keep physical spread} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_physical $inst $physical] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $keep $name] && [dict get $keep $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$spread} {
    global_placement -incremental -density $::env(PLACE_DENSITY)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc cell_masters {block physical} {
  set masters {}
  foreach inst [$block getInsts] {
    if {![is_physical $inst $physical]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Start
lassign [extract $platform $results/eco_0_start.spef] setup_before hold_before
set drc_before [drc_count $::env(ECO_START_DRC)]
puts [format "ECO: start, setup %.1f ps, hold %.1f ps, %d router violations" $setup_before $hold_before $drc_before]

remove_fillers
set start {}
foreach inst [$block getInsts] {
  if {![is_physical $inst $physical]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set wired [net_signatures $block]

# Logic that drove nothing before the edit is left as it is.
set idle {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [is_physical $inst $physical]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    dict set idle [$inst getName] 1
  }
}

# Edit
global_route -start_incremental
source $::env(ECO_EDIT)
puts "ECO: edit adds [llength $eco_cells] cells and [llength $eco_flops] registers"

# Dead gates
# Gates whose outputs no longer reach a pin go, and so do the gates that fed only them.
set changed_names {}
foreach net $eco_changed_nets {
  if {$net ne "NULL"} {
    lappend changed_names [$net getName]
  }
}
set changed_names [lsort -unique $changed_names]
set candidates {}
foreach name $changed_names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [[$iterm getInst] getName]
    }
  }
}
set swept 0
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $idle $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [is_physical $inst $physical]} {
      continue
    }
    set used 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr used [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    incr swept
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
  }
  set candidates $next
}
set emptied 0
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "ECO: swept $swept dead gates and $emptied empty nets"
write_db $results/eco_0_edit.odb

# Placement of the new cells
# Each new cell starts at the mean place of the pins it connects to, over a few rounds so
# that cells fed only by new cells follow them. Wide nets (resets, selects) pull towards
# the middle of the block and are passed over.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![is_physical $inst $physical]} {
    lappend new_cells $inst
  }
}
set placed {}
set fanout_limit 24
for {set round 0} {$round < 40 && [dict size $placed] < [llength $new_cells]} {incr round} {
  set before [dict size $placed]
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $start [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          set box [$neighbour getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr pins
        }
      }
    }
    if {$pins} {
      $inst setLocation [expr {int($x / $pins)}] [expr {int($y / $pins)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  # Cells that only wide nets reach take those nets too once nothing else moves.
  if {[dict size $placed] == $before} {
    set fanout_limit 1000000
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "ECO: new cell [$inst getName] has no placed neighbour"
  }
}
place_changed $block [dict map {name entry} $start { lindex $entry 0 }] $physical 1

# Clock, scan enable and scan chain of the new registers
# A new flop takes a leaf of the tree behind its own clock gate and a scan enable net of
# the flops there, and goes into the chain just ahead of the nearest of those flops.
# Leaves and scan enable nets are shared out by distance and load: the nearest alone
# overloads a few of them, whose clock then arrives late and whose scan enable slews
# past the limit. The scan enable is constant in every timed mode, so repair does not
# see its slew.
proc clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start [$inst getName]] || ![regexp {^(SDF|ICG)} $master]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend sinks [list [string range $master 0 2] {*}$source] $inst
}

proc distance {inst other} {
  set box [$inst getBBox]
  set other_box [$other getBBox]
  return [expr {abs([$box xMin] - [$other_box xMin]) + abs([$box yMin] - [$other_box yMin])}]
}

proc nearest {inst candidates} {
  set best NULL
  foreach other $candidates {
    set gap [distance $inst $other]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets of a pin (CLK, SE) among the flops behind each clock, and their loads
set arrivals {}
foreach entry $eco_flops {
  dict incr arrivals [list SDF {*}[lrange $entry 1 2]]
}
set choices {}
set load {}
foreach pin {CLK SE} {
  dict for {key insts} $sinks {
    if {![dict exists $arrivals $key]} {
      continue
    }
    set nets {}
    foreach inst $insts {
      set net [[$inst findITerm $pin] getNet]
      if {$net ni $nets} {
        lappend nets $net
        dict set load [$net getName] [expr {[llength [$net getITerms]] - 1}]
      }
    }
    dict set choices $pin $key $nets
  }
}

# The nearest of these nets with room, a net having room up to the mean load after the ECO
proc take_net {flop pin key choices load arrivals} {
  set nets [dict get $choices $pin $key]
  set total [dict get $arrivals $key]
  foreach net $nets {
    incr total [dict get $load [$net getName]]
  }
  set limit [expr {($total + [llength $nets] - 1) / [llength $nets]}]
  set best NULL
  foreach net $nets {
    set cost [list [expr {[dict get $load [$net getName]] >= $limit}] [distance $flop [driver_of $net]]]
    if {$best eq "NULL" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $net
      set best_cost $cost
    }
  }
  [$flop findITerm $pin] connect $best
  return $best
}

set spliced 0
foreach entry $eco_flops {
  lassign $entry flop kind source
  set key [list SDF $kind $source]
  set new_flop [expr {[[$flop findITerm SE] getNet] eq "NULL"}]
  if {[dict exists $sinks $key]} {
    dict incr load [[take_net $flop CLK $key $choices $load $arrivals] getName]
    set neighbour [nearest $flop [dict get $sinks $key]]
    if {$new_flop} {
      dict incr load [[take_net $flop SE $key $choices $load $arrivals] getName]
    }
  } elseif {$kind eq "gate" && [$block findInst $source] ne "NULL"} {
    set gate [$block findInst $source]
    [$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
    set neighbour [nearest $flop [concat {*}[dict values $sinks]]]
    if {$new_flop} {
      [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    }
  } else {
    error "ECO: no clock for [$flop getName] behind $kind $source"
  }
  if {!$new_flop} {
    continue
  }
  set scan_in [$neighbour findITerm SI]
  [$flop findITerm SI] connect [$scan_in getNet]
  set link [[$flop findITerm QN] getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "eco_scan_$spliced"]
    [$flop findITerm QN] connect $link
  }
  $scan_in disconnect
  $scan_in connect $link
  incr spliced
}
foreach entry $eco_gates {
  lassign $entry gate source
  set key [list ICG port $source]
  if {![dict exists $sinks $key]} {
    error "ECO: no clock gate on $source beside [$gate getName]"
  }
  set neighbour [nearest $gate [dict get $sinks $key]]
  [$gate findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$gate findITerm SE] connect [[$neighbour findITerm SE] getNet]
}
puts "ECO: $spliced registers spliced into the scan chains"
write_db $results/eco_1_place.odb

# Routing of the changed nets
set rerouted [clear_changed_wires $block $wired]
global_route -end_incremental
detailed_route -output_drc $reports/eco_2_route_drc.rpt {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_2_route_drc.rpt {*}$route_args
}
write_db $results/eco_2_route.odb

# Timing repair at SS and FF
# Each round also mends slew and load, since new flops join the scan enable nets of
# their neighbours. Sizing moves pins and the wires follow them, so a round aims 10 ps
# past the goal, and up to four rounds run while setup or hold still miss. The first
# two rounds leave the release's cells alone (dont_touch), so that repair sizes and
# buffers the new logic first. Later rounds may size the release's cells, but never its
# clock tree. Repair places its buffers at once and would shift a neighbour by a site to
# make room, so the release's cells stay locked through it, and only those it resized
# are freed for the legalizer.
set setup_goal 0.0
set hold_goal 2.0
set setup_margin 10.0
lassign [extract $platform $results/eco_2_route.spef] setup hold
puts [format "ECO: routed, setup %.1f ps, hold %.1f ps" $setup $hold]
set drc_report $reports/eco_2_route_drc.rpt
set clock_tree {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_tree [$inst getName] 1
    }
  }
}
for {set round 1} {$round <= 4 && ($round == 1 || $setup < $setup_goal || $hold < $hold_goal)} {incr round} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![is_physical $inst $physical]} {
      $inst setDoNotTouch [expr {$round <= 2 || [dict exists $clock_tree $name]}]
    }
  }
  set masters [cell_masters $block $physical]
  set wired [net_signatures $block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![is_physical $inst $physical]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  if {$setup < $setup_goal} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {$hold < $hold_goal} {
    repair_timing -hold -hold_margin $hold_goal
  }
  repair_design
  foreach inst $held {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  place_changed $block $masters $physical 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  incr rerouted [clear_changed_wires $block $wired]
  global_route -end_incremental
  set drc_report $reports/eco_3_repair_drc.rpt
  detailed_route -output_drc $drc_report {*}$route_args
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route -output_drc $drc_report {*}$route_args
  }
  lassign [extract $platform $results/eco_3_repair.spef] setup hold
  puts [format "ECO: repair round %d, setup %.1f ps, hold %.1f ps" $round $setup $hold]
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Cells that repair added take the prefix of the new logic, so that they read as the ECO's.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] && ![string match eco_* $name] && ![is_physical $inst $physical]
      && ![[$inst getMaster] isSequential]} {
    $inst rename eco_$name
  }
}
write_db $results/eco_3_repair.odb

# Fill and supply
filler_placement $fillers
global_connect
lassign [extract $platform $results/eco_final.spef] setup_after hold_after
write_db $results/eco_final.odb

# Figures
# The cells behind each figure are listed for the sign-off configuration of the ECO.
set cell_list [open $reports/eco_cells.txt w]
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
  if {[is_physical $inst $physical]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts $cell_list "added $name"
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $start $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    puts $cell_list "resized $name"
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    puts $cell_list "moved $name"
    incr moved
  }
}
foreach name [dict keys $start] {
  if {![dict exists $kept $name]} {
    puts $cell_list "removed $name"
  }
}
close $cell_list
set removed [expr {[dict size $start] - [dict size $kept]}]
set drc_after [drc_count $drc_report]
puts "ECO: cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted"
puts [format "ECO: setup %.1f ps before, %.1f ps after" $setup_before $setup_after]
puts [format "ECO: hold %.1f ps before, %.1f ps after" $hold_before $hold_after]
puts "ECO: router violations $drc_before before, $drc_after after"
report_tns
