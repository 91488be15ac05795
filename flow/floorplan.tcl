# Notch keep-out and starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_width [expr {round($::env(NOTCH_WIDTH) * $dbu)}]
set notch_height [expr {round($::env(NOTCH_HEIGHT) * $dbu)}]

# The die polygon leaves the notch without rows. A hard blockage and an obstruction on
# every routing layer also keep repair buffers, wires and grid straps out of it. The
# obstructions stop 0.5 um short of the inner edges, where the sample pins sit.
odb::dbBlockage_create $block 0 0 $notch_width $notch_height
set pin_room [expr {round(0.5 * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 \
      [expr {$notch_width - $pin_room}] [expr {$notch_height - $pin_room}]
  }
}

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Each flop counts at the area of its scan twin, which replaces it after the floorplan.
  if {[regexp {^DFF[HL]QN(x[123]_ASAP7_75t_[A-Z]+)$} [$master getName] -> size]} {
    set twin [[ord::get_db] findMaster "SDF[string index [$master getName] 3]$size"]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set die_width $::env(OUTLINE_WIDTH)
set die_height $::env(OUTLINE_HEIGHT)
set l_area [expr {$die_width * $die_height - $::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
puts [format "Outline %.3f x %.3f um, notch %.3f x %.3f um, L %.0f um2" \
  $die_width $die_height $::env(NOTCH_WIDTH) $::env(NOTCH_HEIGHT) $l_area]
puts [format "Cells %.0f um2, macros %.0f um2, utilization over the L %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
