# Scan chains by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of a flop
# The clock pin is followed back through clock gates and buffers to its port, so a
# gated register belongs to the chain of its master clock.
proc clock_source {net} {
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

set flops {clk {} hclk {}}
set names {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    error "Scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  dict set names [$inst getName] $inst
}

# Synchronizer pairs
# The second stage always follows the first in its chain, so that the first stage
# drives nothing beyond its own second stage and never ends a chain.
set second_stage {}
dict for {name inst} $names {
  if {[regexp {^(.*\.u_sync[^.]*)\.meta(\$.*)?$} $name -> prefix]} {
    set partner ""
    dict for {other other_inst} $names {
      if {[string match "$prefix.q*" $other]} {
        set partner $other_inst
      }
    }
    if {$partner eq ""} {
      error "Scan: no second stage for $name"
    }
    dict set second_stage $inst $partner
  }
}
set followers [dict values $second_stage]

# Serpentine order
# Bands of 16 rows are walked from the north edge down, west to east and back, which
# keeps neighbours in a chain a few microns apart.
set band [expr {16 * 0.27 * $dbu}]
set height [[$block getDieArea] yMax]
proc serpentine {insts band height followers second_stage} {
  set keyed {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int(($height - $y) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[dict exists $second_stage $inst]} {
      lappend order [dict get $second_stage $inst]
    }
  }
  return $order
}

# Seven chains on clk, one on hclk
set clk_order [serpentine [dict get $flops clk] $band $height $followers $second_stage]
set chains {}
set total [llength $clk_order]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set end [expr {($chain + 1) * $total / 7 - 1}]
  if {[dict exists $second_stage [lindex $clk_order $end]]} {
    incr end
  }
  lappend chains [lrange $clk_order $start $end]
  set start [expr {$end + 1}]
}
lappend chains [serpentine [dict get $flops hclk] $band $height $followers $second_stage]

# Port buffers
# scan_in has no load yet and scan_out is merged with the tie-low net of the RTL, so
# each port gets a buffer of its own beside its pin.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {block buffer name port} {
  set box [[$block findBTerm $port] getBBox]
  set inst [odb::dbInst_create $block $buffer $name]
  set row_height 270
  $inst setLocation [$box xMin] [expr {[$box yMin] - 12 * $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

set tie_net [[$block findBTerm {scan_out[0]}] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  $bterm disconnect
}
if {[$block findNet "scan_out_tie"] eq "NULL"} {
  $tie_net rename scan_out_tie
}

# Stitching
set scan_file [open $::env(SCAN_CHAIN_FILE) w]
puts $scan_file "# One chain per block: a header line, then the flops from scan_in to scan_out."
puts $scan_file "# Every scan flop drives the next from its inverting output, so the flop at position k"
puts $scan_file "# holds the bit shifted in from scan_in inverted k times (parity k mod 2), and scan_out"
puts $scan_file "# shows the last flop inverted once more (out_parity = length mod 2)."
puts $scan_file "# chain CHAIN CLOCK scan_in scan_out LENGTH out_parity"
puts $scan_file "# POSITION PARITY INSTANCE, the instance named as in the DEF"
set enable_nets {}
set chain 0
foreach flops_in_chain $chains {
  set clock [expr {$chain < 7 ? "clk" : "hclk"}]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_buffer [port_buffer $block $buffer "scan_in_buffer_$chain" $in_port]
  [$in_buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$in_buffer findITerm Y] connect $net

  set length [llength $flops_in_chain]
  puts $scan_file "chain $chain $clock $in_port $out_port $length [expr {$length % 2}]"
  set position 0
  foreach inst $flops_in_chain {
    set si [$inst findITerm SI]
    lappend enable_nets [$si getNet]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $qn connect $net
    }
    puts $scan_file "$position [expr {$position % 2}] [$inst getName]"
    incr position
  }

  set out_buffer [port_buffer $block $buffer "scan_out_buffer_$chain" $out_port]
  [$out_buffer findITerm A] connect $net
  set out_net [$block findNet $out_port]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $out_port]
  }
  [$out_buffer findITerm Y] connect $out_net
  [$block findBTerm $out_port] connect $out_net
  puts "Scan: chain $chain on $clock, $length flops"
  incr chain
}
close $scan_file
global_connect

# Buffers of scan_en that fed only scan inputs now drive nothing.
set removed 0
set nets [lsort -unique $enable_nets]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set nets [lsort -unique $next]
}
puts "Scan: removed $removed idle buffers of scan_en"

# Every flop must now be on a chain.
set stitched 0
foreach flops_in_chain $chains {
  incr stitched [llength $flops_in_chain]
}
set scan_flops [expr {[llength [dict get $flops clk]] + [llength [dict get $flops hclk]]}]
if {$stitched != $scan_flops} {
  error "Scan: $stitched of $scan_flops flops stitched"
}
