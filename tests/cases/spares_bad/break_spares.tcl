# Copies a placed DEF with one spare cluster removed and one spare flop moved to hclk:
# STAGE_DEF=GOOD.def BAD_DEF=OUT.def SPARE_PREFIX=PREFIX openroad -no_init -exit break_spares.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# Clusters and their centres
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $prefix* $name] &&
      [regexp {^(\d+)_} [string range $name [string length $prefix] end] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 2} {
  puts stderr "break_spares: fewer than two clusters named $prefix* in $::env(STAGE_DEF)"
  exit 1
}
proc distance_to {insts x y} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  expr {hypot($sum_x / [llength $insts] - $x, $sum_y / [llength $insts] - $y)}
}

# The cluster nearest the middle of the die is removed, with its tie net.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set removed [lindex [lsort -real -index 1 [lmap {cluster insts} $clusters {
  list $cluster [distance_to $insts $middle_x $middle_y]
}]] 0 0]
set nets {}
foreach inst [dict get $clusters $removed] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach inst [dict get $clusters $removed] {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# A flop of the cluster nearest the southeast corner, far from the AHB slave at the north
# edge, goes on hclk.
set corner_x [$die xMax]
set corner_y [$die yMin]
set moved ""
foreach item [lsort -real -index 1 [lmap {cluster insts} $clusters {
  list $cluster [distance_to $insts $corner_x $corner_y]
}]] {
  set flop [$block findInst "$prefix[lindex $item 0]_flop_0"]
  if {$flop ne "NULL"} {
    set moved [$flop getName]
    break
  }
}
if {$moved eq ""} {
  puts stderr "break_spares: no spare flop to move"
  exit 1
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm hclk] getNet]

write_def $::env(BAD_DEF)
puts "break_spares: removed cluster $removed, moved $moved to hclk"
