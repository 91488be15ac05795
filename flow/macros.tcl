# SRAM placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(CORE_MARGIN)
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set notch_x $::env(NOTCH_WIDTH)

# Macros by role
# Bank j holds A_j (g_macro[0]) and B_j (g_macro[1]) inside its bank channel. The
# channel table holds one macro per receive port (u_port0, u_port1).
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {bank\D*([0-3])} $name -> bank] || ![regexp {g_macro\W*([01])} $name -> macro]} {
        error "Macros: no bank and buffer in the name $name"
      }
      dict set banks $bank [lindex {A B} $macro] $inst
    }
    fakeram7_256x256 {
      if {![regexp {u_port([01])} $name -> port]} {
        error "Macros: no port in the name $name"
      }
      dict set tables $port $inst
    }
  }
}
if {[dict size $banks] != 4 || [dict size $tables] != 2} {
  error "Macros: found [dict size $banks] banks and [dict size $tables] table macros"
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set ram [[dict get $banks 0 A] getMaster]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set table [[dict get $tables 0] getMaster]
set table_width [expr {[$table getWidth] / double($dbu)}]

# Channel table at the east edge, pins west towards the back end
set table_x [expr {$width - $margin - $table_width}]
set top_y [expr {$height - $margin - $ram_height}]
place [dict get $tables 0] $table_x $margin R0
place [dict get $tables 1] $table_x $top_y R0

# Bank units
# Each unit is A_j and B_j facing a channel. Units 2 and 3 sit above the centre with their
# read pins at the bottom (A_j MY, B_j R0). Units 0 and 1 sit in the southeast band, turned
# so that their read pins are at the top too (A_j R180, B_j MX).
set channel 12.0
set backend_column 24.0
set unit_gap 8.0
set unit_width [expr {2 * $ram_width + $channel}]
set right_unit_x [expr {$table_x - $backend_column - $unit_width}]
set left_unit_x [expr {$right_unit_x - $unit_gap - $unit_width}]
if {$left_unit_x < $notch_x + 2.0} {
  error "Macros: the bank units reach the notch (x = $left_unit_x um)"
}
foreach {bank x y a_orientation b_orientation} [list \
  0 $left_unit_x $margin R180 MX \
  1 $right_unit_x $margin R180 MX \
  2 $left_unit_x $top_y MY R0 \
  3 $right_unit_x $top_y MY R0] {
  place [dict get $banks $bank A] $x $y $a_orientation
  place [dict get $banks $bank B] [expr {$x + $ram_width + $channel}] $y $b_orientation

  # Room for hold buffers at the pins
  # A soft blockage keeps global placement out of the channel, which then holds the pin
  # wiring and, after the tree, the hold buffers that repair puts there.
  set channel_x [expr {$x + $ram_width}]
  create_blockage -region [list $channel_x $y [expr {$channel_x + $channel}] [expr {$y + $ram_height}]] \
    -soft
}
foreach port {0 1} {
  set y [expr {$port == 0 ? $margin : $top_y}]
  create_blockage -region [list [expr {$table_x - 4.0}] $y $table_x [expr {$y + $ram_height}]] -soft
}

# Gaps without pins
# No pins face the gaps between two units or the strip between the notch and A_0. Logic
# placed there reached its macro by wires across the macro rows, which overflowed the
# M6 tracks over them, so global placement keeps out of them. The blockages are soft,
# since the rows there already hold their taps.
set gap_x [expr {$left_unit_x + $unit_width}]
foreach y [list $margin $top_y] {
  create_blockage -region [list $gap_x $y [expr {$gap_x + $unit_gap}] [expr {$y + $ram_height}]] -soft
}
create_blockage -region [list $notch_x $margin $left_unit_x [expr {$margin + $ram_height}]] -soft

# Legality
# Every macro must lie inside the L, clear of the notch and of the other macros.
set macros [concat [dict values [dict get $banks 0]] [dict values [dict get $banks 1]] \
  [dict values [dict get $banks 2]] [dict values [dict get $banks 3]] [dict values $tables]]
set die [$block getDieArea]
set notch_right [expr {round($notch_x * $dbu)}]
set notch_top [expr {round($::env(NOTCH_HEIGHT) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
      ([$box xMin] < $notch_right && [$box yMin] < $notch_top)} {
    error "Macros: [$inst getName] lies outside the L"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}
