# Spare cell clusters for metal-only fixes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cluster contents
# Each cluster also holds the tie cell that its gate inputs and flop D pins hang on.
set spare_mix {
  inv INVx1 4 nand2 NAND2xp5 4 nor2 NOR2xp33 4 aoi22 AOI22xp33 2
  oai22 OAI22xp33 2 xor2 XOR2xp5 2 buf BUFx2 2 flop SDFHx1 2
}
set spare_cells {}
foreach {kind cell count} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  for {set i 0} {$i < $count} {incr i} {
    lappend spare_cells [list ${kind}_$i $master]
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
lappend spare_cells [list tie $tie_master]

# Footprint
# The cells stand on four rows, widest first, each on the row with least in it. The block
# of about 2.2 x 1.1 um fits the gaps between the bank units and the strip beside the
# notch, where the shuffle logic also reaches.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set grid_x [lindex [$row getOrigin] 0]
set levels 4
set filled [lrepeat $levels 0]
set footprint {}
foreach item [lsort -decreasing -integer -index 1 \
    [lmap item $spare_cells { list [lindex $item 0] [[lindex $item 1] getWidth] [lindex $item 1] }]] {
  lassign $item suffix width master
  set level [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
  lappend footprint [list $suffix $master [lindex $filled $level] $level]
  lset filled $level [expr {[lindex $filled $level] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$filled]

# Keep-outs
# The rows already stop at the macro halos and the notch. Macros, any halo that the
# database holds and hard blockages are taken out once more, so that a row that runs
# under one never takes a cluster. The soft blockages of the bank channels and gaps stay
# open: global placement keeps out of them, but the shuffle logic at the macro pins ends
# up there all the same.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set margins {0 0 0 0}
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free row segments, by row
set segments {}
set orients {}
set all_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend all_rows [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set orients [$box yMin] [$row getOrient]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece start end
      if {$right <= $start || $left >= $end} {
        lappend cut $piece
        continue
      }
      if {$left > $start} {
        lappend cut [list $start $left]
      }
      if {$right < $end} {
        lappend cut [list $right $end]
      }
    }
    set pieces $cut
  }
  dict lappend segments [$box yMin] {*}$pieces
}

# Nearest free site to a point
# A site is the lower left corner of a footprint whose rows are all free under it. It is
# searched within a square window around the point, and the footprint's centre is
# measured to the point.
proc spare_site {segments row_height levels site_width grid_x width x y window} {
  set best {}
  set best_distance Inf
  dict for {row_y pieces} $segments {
    set centre_y [expr {$row_y + $levels * $row_height / 2.0}]
    if {abs($centre_y - $y) > $window} {
      continue
    }
    for {set level 1} {$level < $levels} {incr level} {
      set above [expr {$row_y + $level * $row_height}]
      set common {}
      if {[dict exists $segments $above]} {
        foreach lower $pieces {
          foreach upper [dict get $segments $above] {
            set start [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set end [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$end > $start} {
              lappend common [list $start $end]
            }
          }
        }
      }
      set pieces $common
    }
    foreach piece $pieces {
      lassign $piece start end
      set start [expr {$grid_x + (($start - $grid_x + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$grid_x + (($end - $width - $grid_x) / $site_width) * $site_width}]
      if {$last < $start} {
        continue
      }
      set left [expr {$grid_x + round(($x - $width / 2.0 - $grid_x) / $site_width) * $site_width}]
      set left [expr {min(max($left, $start), $last)}]
      set centre_x [expr {$left + $width / 2.0}]
      if {abs($centre_x - $x) > $window} {
        continue
      }
      set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $row_y $centre_x $centre_y]
      }
    }
  }
  return $best
}

# Row points out of reach
# Rows are sampled every micron along their length, one row in four. The farthest point
# and every point beyond the aim are returned.
proc spare_misses {rows sites row_height dbu aim} {
  set worst {0 0 0}
  set misses {}
  set step [expr {round($dbu)}]
  foreach row $rows {
    lassign $row start end y
    if {($y / $row_height) % 4} {
      continue
    }
    for {set x $start} {$x <= $end + $step - 1} {incr x $step} {
      set x [expr {min($x, $end)}]
      set nearest Inf
      foreach site $sites {
        set distance [expr {hypot([lindex $site 2] - $x, [lindex $site 3] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $aim} {
        lappend misses [list $x $y]
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return [list $worst $misses]
}

# Grid of sites
# The core is cut into tiles of about 36 um, a little under the 42 um at which a tile's
# corners would lie 30 um from its centre. Each tile that is at least a quarter rows gets
# the site nearest the centre of its rows, which puts it in the middle of a bank channel
# where the macros fill the rest of the tile.
set reach [expr {30.0 * $dbu}]
set pitch [expr {36.0 * $dbu}]
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set tiers [expr {int(ceil([$core dy] / $pitch))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tiers)}]
set moments {}
foreach row $all_rows {
  lassign $row start end y
  set tier [expr {min(int(($y - [$core yMin]) / $tile_height), $tiers - 1)}]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {max($start, [$core xMin] + $column * $tile_width)}]
    set right [expr {min($end, [$core xMin] + ($column + 1) * $tile_width)}]
    if {$right > $left} {
      set length [expr {$right - $left}]
      set tile "$column $tier"
      if {![dict exists $moments $tile]} {
        dict set moments $tile {0 0 0}
      }
      lassign [dict get $moments $tile] sum sum_x sum_y
      dict set moments $tile [list [expr {$sum + $length}] \
        [expr {$sum_x + $length * ($left + $right) / 2.0}] [expr {$sum_y + $length * $y}]]
    }
  }
}
set sites {}
dict for {tile moment} $moments {
  lassign $moment length sum_x sum_y
  if {$length * $row_height < 0.25 * $tile_width * $tile_height} {
    continue
  }
  set site [spare_site $segments $row_height $levels $site_width $grid_x $cluster_width \
    [expr {$sum_x / $length}] [expr {$sum_y / $length}] [expr {min($tile_width, $tile_height) / 2.0}]]
  if {[llength $site]} {
    lappend sites $site
  }
}

# Rows out of reach
# The corners beside the macros and the notch can lie beyond the reach of the grid. Each
# round adds the site, among those in reach of the farthest row point, that brings the
# most of the missed points in reach. The aim leaves a micron for detailed placement.
set aim [expr {$reach - $dbu}]
set grid_sites [llength $sites]
lassign [spare_misses $all_rows $sites $row_height $dbu $aim] worst misses
while {[llength $misses] && [llength $sites] < $grid_sites + 20} {
  lassign $worst distance worst_x worst_y
  set step [expr {5.0 * $dbu}]
  set best {}
  set best_count 0
  for {set i -6} {$i <= 6} {incr i} {
    for {set j -6} {$j <= 6} {incr j} {
      set site [spare_site $segments $row_height $levels $site_width $grid_x $cluster_width \
        [expr {$worst_x + $i * $step}] [expr {$worst_y + $j * $step}] $step]
      if {![llength $site] || hypot([lindex $site 2] - $worst_x, [lindex $site 3] - $worst_y) > $aim} {
        continue
      }
      set count 0
      foreach point $misses {
        if {hypot([lindex $site 2] - [lindex $point 0], [lindex $site 3] - [lindex $point 1]) <= $aim} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $site
        set best_count $count
      }
    }
  }
  if {![llength $best]} {
    break
  }
  lappend sites $best
  lassign [spare_misses $all_rows $sites $row_height $dbu $aim] worst misses
}
lassign $worst distance worst_x worst_y
set sites [lsort -real -index 2 $sites]
set sites [lsort -integer -index 4 [lmap site $sites {
  linsert $site end [expr {int(([$core yMax] - [lindex $site 3]) / $tile_height)}]
}]]
if {[llength $misses]} {
  error [format "Spares: a row point at (%.1f, %.1f) um is %.1f um from every cluster" \
    [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] [expr {$distance / $dbu}]]
}
puts [format "Spares: %d sites on a %.1f x %.1f um grid and %d more, every row within %.1f um of one" \
  $grid_sites [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] \
  [expr {[llength $sites] - $grid_sites}] [expr {$distance / $dbu}]]

# Clock of each cluster
# The clusters nearest to the cells of the AHB slave and the fabric half of the bridge
# put their first flop on hclk, so that a fix in either finds a flop of its own clock
# close by. Their second flop stays on clk for the compute registers around them.
set clocks [lrepeat [llength $sites] clk]
set fabric_cells 0
foreach inst [$block getInsts] {
  if {![string match u_ahb_slave.* [$inst getName]] && ![string match u_bridge_fabric.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  for {set index 0} {$index < [llength $sites]} {incr index} {
    set site [lindex $sites $index]
    set distance [expr {hypot([lindex $site 2] - $x, [lindex $site 3] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set closest $index
    }
  }
  lset clocks $closest hclk
  incr fabric_cells
}
if {$fabric_cells == 0} {
  error "Spares: no cells of u_ahb_slave or u_bridge_fabric found"
}

# Clock net of each spare flop
# A spare flop takes the clock net of the nearest register of its clock, gated or not.
# On the free-running root of clk the spares alone would need a tree of their own across
# the die, which costs more clock power than all the spares draw themselves.
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set registers {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set clock [clock_port $net]
  if {$clock in {clk hclk}} {
    set box [$inst getBBox]
    dict lappend registers $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
}

proc nearest_clock_net {registers clock x y} {
  set best Inf
  set best_net NULL
  foreach register [dict get $registers $clock] {
    lassign $register register_x register_y net
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_net $net
    }
  }
  return $best_net
}

# Clusters
set scan_enable [[$block findBTerm scan_en] getNet]
set kept_cells {}
set kept_nets {}
set counts {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  lassign [lindex $sites $index] left bottom
  set low [odb::dbNet_create $block spare_${index}_low]
  lappend kept_nets [$low getName]
  foreach item $footprint {
    lassign $item suffix master offset level
    set inst [odb::dbInst_create $block $master spare_${index}_$suffix]
    set y [expr {$bottom + $level * $row_height}]
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$left + $offset}] $y
    $inst setPlacementStatus PLACED
    if {$master eq $tie_master} {
      [$inst findITerm L] connect $low
      lappend kept_cells [$inst getName]
      dict incr counts [$master getName]
    } elseif {[string match flop_* $suffix]} {
      # SI stays on scan_en, as for the design's flops, until the chains are stitched.
      set clock [lindex $clocks $index]
      if {$suffix eq "flop_1"} {
        set clock clk
      }
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $scan_enable
      [$inst findITerm CLK] connect [nearest_clock_net $registers $clock [lindex [lindex $sites $index] 2] \
        [lindex [lindex $sites $index] 3]]
      dict incr counts "[$master getName] on $clock"
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      lappend kept_cells [$inst getName]
      dict incr counts [$master getName]
    }
  }
}
global_connect

# The gates, their ties and tie nets are kept as they are. A kept flop would stop the
# clock tree builder, so the flops stay free for the tree and the repairs.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

# Summary
foreach cell [lsort [dict keys $counts]] {
  puts "Spares: [dict get $counts $cell] $cell"
}
set hclk_clusters [lsearch -all -exact $clocks hclk]
puts "Spares: clusters [join $hclk_clusters {, }] clock their first flop by hclk"
