# Clock trees and the SRAM lead
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wires go on M5 and above, which have a third of the resistance that the
# platform gives clock nets.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the ten macros on a separate macro tree of their own. They
# are taken off here and hung on the register tree below, at a point that clocks them
# ahead of the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    error "Clock tree: [$inst getName] is not clocked from clk"
  }
  $pin disconnect
  lappend srams $inst
}

# Register trees
# Options that only the layout tool has, such as its skew and slew aims, come from the
# file that CLOCK_TREE_OPTIONS names.
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  source $::env(CLOCK_TREE_OPTIONS)
}
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_L -apply_ndr none {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean latency of the clk registers, at the slow corner
proc register_mean {} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}
set mean [register_mean]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "Clock tree: clk register latency %.1f ps, SRAM target %.1f ps" $mean $target]

# SRAM root
# The SRAM branches start from a buffer of their own beside the root buffer of the clk
# tree, so that they share its delay with the registers and their trials load the
# register tree by one input only.
set port_net [$block findNet clk]
set root_net $port_net
set root_box [[lindex [$port_net getBTerms] 0] getBBox]
set loads [lmap iterm [$port_net getITerms] { $iterm getInst }]
if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
  set root_net [[[lindex $loads 0] findITerm Y] getNet]
  set root_box [[lindex $loads 0] getBBox]
}
set root_x [$root_box xMin]
set root_y [$root_box yMin]
set sram_root [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] sram_clock_root]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $root_net
set sram_root_net [odb::dbNet_create $block sram_clock_root_net]
$sram_root_net setSigType CLOCK
[$sram_root findITerm Y] connect $sram_root_net

# SRAM groups
# The two macros of a bank face each other across their channel with their clock pins
# 12 um apart, so one branch clocks both.
set groups {}
foreach inst $srams {
  set box [[$inst findITerm clk] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set found -1
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] members group_x group_y
    if {abs($group_x - $x) < 20 * $dbu && abs($group_y - $y) < 5 * $dbu} {
      set found $i
    }
  }
  if {$found < 0} {
    lappend groups [list [list $inst] $x $y]
  } else {
    lassign [lindex $groups $found] members group_x group_y
    lappend members $inst
    lset groups $found [list $members [expr {($group_x + $x) / 2}] [expr {($group_y + $y) / 2}]]
  }
}

# SRAM branches
# A branch is a chain of buffers at most 120 um apart from the SRAM root to the macros'
# clock pins. Its length in stages is tried from the shortest up, and the last two
# buffers are then sized, to bring the macros nearest the target.
set branch_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set spacing [expr {120.0 * $dbu}]

proc build_branch {block master name members root_x root_y x y net stages} {
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    set share [expr {($stage - 1) / double($stages - 1)}]
    $buffer setLocation [expr {round($root_x + ($x - $root_x) * $share)}] \
      [expr {round($root_y + ($y - $root_y) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  foreach inst $members {
    [$inst findITerm clk] connect $net
  }
  global_connect
  return $buffers
}

proc remove_branch {members buffers} {
  foreach inst $members {
    [$inst findITerm clk] disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc branch_arrival {members} {
  estimate_parasitics -placement
  get_property [get_pins [[lindex $members 0] getName]/clk] arrival_max_rise
}

set branches {}
set index 0
foreach group $groups {
  lassign $group members x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set shortest [expr {int(ceil($distance / $spacing)) + 1}]
  set buffers [build_branch $block $branch_buffer sram_clock_$index $members $root_x $root_y $x $y \
    $sram_root_net $shortest]
  lappend branches [list $members $x $y $shortest $buffers]
  incr index
}
set mean [register_mean]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "Clock tree: with the branches, register latency %.1f ps, SRAM target %.1f ps" $mean $target]

set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
for {set index 0} {$index < [llength $branches]} {incr index} {
  lassign [lindex $branches $index] members x y shortest buffers

  # Length
  set best_error 1e9
  for {set stages $shortest} {$stages <= $shortest + 8} {incr stages} {
    remove_branch $members $buffers
    set buffers [build_branch $block $branch_buffer sram_clock_$index $members $root_x $root_y $x $y \
      $sram_root_net $stages]
    set arrival [branch_arrival $members]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_stages $stages
    }
    if {$arrival > $target} {
      break
    }
  }
  remove_branch $members $buffers
  set buffers [build_branch $block $branch_buffer sram_clock_$index $members $root_x $root_y $x $y \
    $sram_root_net $best_stages]

  # Sizes of the last two buffers
  set tuned [lrange $buffers end-1 end]
  set best_error 1e9
  foreach first $sizes {
    foreach second $sizes {
      foreach buffer $tuned size [list $first $second] {
        $buffer swapMaster [$db findMaster $size]
      }
      set error [expr {abs([branch_arrival $members] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_sizes [list $first $second]
      }
    }
  }
  foreach buffer $tuned size $best_sizes {
    $buffer swapMaster [$db findMaster $size]
  }
  puts [format "Clock tree: branch %d in %d stages, %.1f ps off the target" $index $best_stages $best_error]
}

set mean [register_mean]
estimate_parasitics -placement
foreach inst $srams {
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "Clock tree: %s at %.1f ps, %.1f ps ahead of the registers" [$inst getName] $arrival \
    [expr {$mean - $arrival}]]
}
