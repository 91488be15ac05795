# Holds a placed DEF and the layout settings to the floorplan and scan targets
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Outline
# The die must be the L: six corners, the notch at the southwest, 0.35a by 0.4b to
# within the site and row grid.
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set corner [list [um [$point getX]] [um [$point getY]]]
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set xs [lsort -real -unique [lmap corner $corners { lindex $corner 0 }]]
set ys [lsort -real -unique [lmap corner $corners { lindex $corner 1 }]]
if {[llength $corners] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  fail "outline is not an L: $corners"
  set width [lindex $xs end]
  set height [lindex $ys end]
  set notch_x 0.0
  set notch_y 0.0
} else {
  lassign $xs left notch_x width
  lassign $ys bottom notch_y height
  if {[lsearch -exact $corners [list $left $bottom]] >= 0} {
    fail "the outline has its southwest corner, so the notch is elsewhere"
  }
  if {abs($notch_x - 0.35 * $width) > 0.06 || abs($notch_y - 0.4 * $height) > 0.3} {
    fail [format "notch %.3f x %.3f um is not 0.35a by 0.4b of %.3f x %.3f um" \
      $notch_x $notch_y $width $height]
  }
}
set l_area [expr {$width * $height - $notch_x * $notch_y}]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_x $notch_y]

# Notch keep-out
proc in_notch {box} {
  global notch_x notch_y
  expr {[um [$box xMin]] < $notch_x - 0.001 && [um [$box yMin]] < $notch_y - 0.001}
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    fail "instance [$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        fail "supply wire of [$net getName] crosses the notch"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_notch [$wire getBBox]]} {
    fail "wire of [$net getName] crosses the notch"
  }
}

# Utilization over the L
# The outline is sized for 47% at synthesis. Placement repair may add some points, but
# a figure outside this band means the outline no longer fits the netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area $utilization]
if {$utilization < 42.0 || $utilization > 55.0} {
  fail [format "utilization over the L is %.1f%%, outside 42 to 55%%" $utilization]
}

# Pin sides
proc side {bterm} {
  global width height notch_x notch_y
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set edge 0.5
  if {abs($x - $width) < $edge} { return east }
  if {abs($y - $height) < $edge} { return [expr {$x < $notch_x ? "north_west" : "north"}] }
  if {abs($x - $notch_x) < $edge && $y < $notch_y} { return notch }
  if {abs($y - $notch_y) < $edge && $x < $notch_x} { return notch }
  return other
}
set expected {
  afe_* notch clk notch rst_n notch bin_* east
  hclk {north north_west} ahb_* {north north_west} scan_* north_west
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [side $bterm]
  set allowed ""
  foreach {pattern sides} $expected {
    if {[string match $pattern $name]} {
      set allowed $sides
      break
    }
  }
  if {$allowed eq ""} {
    fail "pin $name has no side in the floorplan"
  } elseif {$place ni $allowed} {
    fail "pin $name is on the $place side, not $allowed"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "pin $name is on $layer"
      }
    }
  }
}
foreach name {clk rst_n} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    set distance [expr {hypot([um [$box xMin]] - $notch_x, [um [$box yMin]] - $notch_y)}]
    if {$distance > 6.0} {
      fail [format "pin %s is %.1f um from the notch corner" $name $distance]
    }
  }
}

# Macro orientations
# Units 2 and 3 lie above the centre (A MY, B R0), units 0 and 1 below it (A R180, B MX),
# so that every read pin faces the centre. The channel-table macros are R0 at the east edge.
set orientations {0A R180 0B MX 1A R180 1B MX 2A MY 2B R0 3A MY 3B R0}
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr found
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {bank\D*([0-3])} $name -> bank] || ![regexp {g_macro\W*([01])} $name -> macro]} {
      fail "macro $name has no bank and buffer in its name"
      continue
    }
    set role $bank[lindex {A B} $macro]
    if {$orientation ne [dict get $orientations $role]} {
      fail "macro $name ($role) is $orientation, not [dict get $orientations $role]"
    }
    if {($bank >= 2) != ($centre_y > $height / 2.0)} {
      fail "macro $name ($role) is on the wrong side of the centre"
    }
  } elseif {$master eq "fakeram7_256x256"} {
    if {$orientation ne "R0"} {
      fail "macro $name is $orientation, not R0"
    }
    if {[um [$box xMax]] < $width - 3.0} {
      fail "macro $name is not at the east edge"
    }
  } else {
    fail "unexpected macro $name ($master)"
  }
}
if {$found != 10} {
  fail "found $found macros, not 10"
}

# Scan flops
# Test enables may reach the clock gates through the buffer tree of scan_en, in which
# repair also puts pairs of inverters.
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
      fail "clock gate [$inst getName] has its test enable off scan_en"
    }
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  } else {
    fail "flop [$inst getName] ($name) is no scan flop"
  }
}
puts "scan flops $scan_flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}

# Threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
if {$slvt > 0.25 * $cells} {
  fail "SLVT cells exceed 25%"
}

# Routing layers
# Signals stay on M1 to M7 and the supply pins are M8 straps.
set settings [open $::env(FLOW_CONFIG)]
set config [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> top_layer] || $top_layer ne "M7"} {
  fail "the flow's top routing layer is not M7"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M8"} {
    fail "supply pins of $net are on [lsort -unique $layers], not M8"
  }
}

# Spare cells
# Only layouts with spare clusters name their prefix. Cells are named PREFIX<cluster>_<kind>,
# and a cluster stands where the mean of its cells lies.
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
  set prefix $::env(SPARE_PREFIX)
  set reach 30.0
  set mix {
    INVx1 4 NAND2xp5 4 NOR2xp33 4 AOI22xp33 2 OAI22xp33 2 XOR2xp5 2 BUFx2 2 SDFHx1 2 TIELOx1 1
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
      [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  }

  # The clock port behind a pin, through the buffers of the tree and the clock gates
  proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $cell]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
      } elseif {[string match BUF* $cell]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # Spares by cluster, type and clock
  set clusters {}
  set types {}
  set spare_area 0.0
  set flop_clocks {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name]} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(\d+)_} [string range $name [string length $prefix] end] -> cluster]} {
      fail "spare $name has no cluster number"
      continue
    }
    dict lappend clusters $cluster $inst
    dict incr types [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![string match SDF* [$master getName]]} {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flop_clocks $clock $inst
    set data [[$inst findITerm D] getNet]
    set tied 0
    if {$data ne "NULL"} {
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "spare flop $name has D off a tie-low cell"
    }
    if {$clock ni {clk hclk}} {
      fail "spare flop $name is clocked from '$clock', not clk or hclk"
    }
  }
  puts [format "spares: %d clusters, %d cells, %.1f um2" [dict size $clusters] \
    [::tcl::mathop::+ {*}[dict values $types]] $spare_area]
  foreach type [lsort [dict keys $types]] {
    puts "spares: [dict get $types $type] $type"
  }
  if {[dict size $clusters] == 0} {
    fail "no spare cells named $prefix*"
  }

  # Full mix in every cluster, numbered from 0 without a gap
  set numbers [lsort -integer [dict keys $clusters]]
  set missing {}
  for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
    if {$number ni $numbers} {
      lappend missing $number
    }
  }
  if {[llength $missing]} {
    fail "spare clusters missing between 0 and [lindex $numbers end]: [join $missing {, }]"
  }
  set sites {}
  dict for {cluster insts} $clusters {
    set found {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      regexp {^([^_]+)_ASAP7} [[$inst getMaster] getName] -> kind
      dict incr found $kind
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    foreach {kind count} $mix {
      set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
      if {$have != $count} {
        fail "spare cluster $cluster holds $have $kind, not $count"
      }
    }
    foreach kind [dict keys $found] {
      if {![dict exists $mix $kind]} {
        fail "spare cluster $cluster holds [dict get $found $kind] $kind, which is not in the mix"
      }
    }
    dict set sites $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }

  # Clock of each cluster
  # Clusters with an hclk flop must lie beside the AHB slave or the fabric half of the
  # bridge, within the reach of one of their cells, and every one of those cells must have
  # such a cluster within the reach.
  set cluster_clocks {}
  dict for {clock insts} $flop_clocks {
    foreach inst $insts {
      regexp {^(\d+)_} [string range [$inst getName] [string length $prefix] end] -> cluster
      dict lappend cluster_clocks $cluster $clock
    }
  }
  set hclk_sites {}
  dict for {cluster clocks} $cluster_clocks {
    if {"hclk" in $clocks} {
      dict set hclk_sites $cluster [dict get $sites $cluster]
    }
  }
  set fabric {}
  foreach inst [$block getInsts] {
    if {[string match u_ahb_slave.* [$inst getName]] || [string match u_bridge_fabric.* [$inst getName]]} {
      lappend fabric $inst
    }
  }
  if {![llength $fabric]} {
    fail "no cells of u_ahb_slave or u_bridge_fabric to place the hclk spares by"
  }
  dict for {cluster site} $hclk_sites {
    set nearest Inf
    foreach inst $fabric {
      lassign [centre $inst] x y
      set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
    }
    if {$nearest > $reach} {
      fail [format "spare cluster %s has hclk flops %.1f um from the AHB slave and the bridge" \
        $cluster $nearest]
    }
  }
  set far 0
  foreach inst $fabric {
    lassign [centre $inst] x y
    set nearest Inf
    dict for {cluster site} $hclk_sites {
      set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
    }
    if {$nearest > $reach} {
      incr far
      set far_name [$inst getName]
      set far_distance $nearest
    }
  }
  if {$far} {
    fail [format "%d cells of the AHB slave and the bridge have no hclk spare within %.0f um, such as %s (%.1f um)" \
      $far $reach $far_name $far_distance]
  }
  set by_clock [lmap clock [lsort [dict keys $flop_clocks]] {
    format "%d on '%s'" [llength [dict get $flop_clocks $clock]] $clock
  }]
  puts "spare flops: [join $by_clock {, }], hclk in clusters [join [lsort -integer [dict keys $hclk_sites]] {, }]"

  # Reach of the spare flops by clock
  # A fix that needs a register takes a spare flop of the register's own clock, so every
  # register must have one within the reach.
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $prefix* [$inst getName]]} {
      lappend registers $inst
    }
  }
  dict for {clock spare_flops} $flop_clocks {
    set worst 0.0
    set worst_name ""
    set beyond 0
    set spare_points [lmap inst $spare_flops { centre $inst }]
    foreach inst $registers {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
        continue
      }
      lassign [centre $inst] x y
      set nearest Inf
      foreach point $spare_points {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
      }
      if {$nearest > $reach} {
        incr beyond
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
      }
    }
    puts [format "spare flop reach on '%s': register %s is farthest, %.1f um" $clock $worst_name $worst]
    if {$beyond} {
      fail [format "%d registers on '%s' lie over %.0f um from every spare flop of their clock, the farthest %s at %.1f um" \
        $beyond $clock $reach $worst_name $worst]
    }
  }

  # Reach of the clusters
  set worst 0.0
  set worst_name ""
  set beyond 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match $prefix* [$inst getName]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_cluster ""
    dict for {cluster site} $sites {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $reach} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
      set worst_cluster $nearest_cluster
    }
  }
  if {$worst_name ne ""} {
    puts [format "spare reach: logic cell %s is farthest, %.1f um from cluster %s" \
      $worst_name $worst $worst_cluster]
  }
  if {$beyond} {
    fail [format "%d logic cells lie over %.0f um from every spare cluster, the farthest %s at %.1f um" \
      $beyond $reach $worst_name $worst]
  }
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
