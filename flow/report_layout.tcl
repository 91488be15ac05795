# Cell count, area, utilization over the L and threshold flavours of a stage
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set cells 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr cells
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr flavours $flavour
  }
}

# Area of the outline polygon
set points [[$block getDieAreaPolygon] getPoints]
set l_area 0.0
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x y
  lassign [lindex $points [expr {($i + 1) % $count}]] next_x next_y
  set l_area [expr {$l_area + ($x * double($next_y) - $next_x * double($y)) / 2.0}]
}
set l_area [expr {abs($l_area) / $dbu / $dbu}]
puts [format "cells %d (10 macros included), standard cells %.0f um2, macros %.0f um2" $cells $cell_area $macro_area]
puts [format "utilization over the L %.1f%%, with taps, fill and decaps %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $l_area}]]
set logic [expr {$cells - 10}]
dict for {flavour count} $flavours {
  puts [format "flavour %-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
}
