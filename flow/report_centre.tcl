# Density and routability of the centre between the two macro rows
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Centre box
# It spans from the west edge of the bank units to the channel-table macros, and from
# the top of the lower macro row to the bottom of the upper one.
set middle [expr {[[$block getDieArea] yMax] / 2}]
set left 1e9
set right 1e9
set bottom 0
set top 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set left [expr {min($left, [$box xMin])}]
      if {[$box yMax] < $middle} {
        set bottom [expr {max($bottom, [$box yMax])}]
      } else {
        set top [expr {min($top, [$box yMin])}]
      }
    }
    fakeram7_256x256 {
      set right [expr {min($right, [$box xMin])}]
    }
  }
}
set area [expr {($right - $left) * ($top - $bottom) / $dbu / $dbu}]

# Cell density
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
}
puts [format "centre %.1f to %.1f by %.1f to %.1f um, %.0f um2: %d cells, %.0f um2, density %.1f%%" \
  [expr {$left / $dbu}] [expr {$right / $dbu}] [expr {$bottom / $dbu}] [expr {$top / $dbu}] \
  $area $count $cells [expr {100.0 * $cells / $area}]]

# Routability
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
check_routability -allow_congestion -report_file $::env(CONGESTION_REPORT)
