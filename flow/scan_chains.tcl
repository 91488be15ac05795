# Scan chains as the layout has them, traced from each scan_in to its scan_out
# Repair puts buffers and inverter pairs into the links, clock inverters among them, so
# each link is followed through buffers and inverters, and the inversions on the way are
# counted.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# Scan inputs and the output port reached from a net through buffers and inverters
proc next_links {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $cell] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(?:CK)?(BUF|INV)} $cell -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_links $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $found
}

# Clock port of a flop, through the tree's buffers and the clock gates
proc clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# One chain per block: a header line, then the flops from scan_in to scan_out."
puts $file "# PARITY is the number of inversions, mod 2, between scan_in and the flop's stored bit,"
puts $file "# and out_parity the same between scan_in and scan_out after LENGTH shifts."
puts $file "# chain CHAIN CLOCK scan_in scan_out LENGTH out_parity"
puts $file "# POSITION PARITY INSTANCE, the instance named as in the DEF"
set faults 0
set total 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set flops {}
  set end ""
  while {$end eq ""} {
    set links [next_links $net $parity]
    if {[llength $links] != 1} {
      puts "Scan chains: chain $chain breaks after [llength $flops] flops ([lindex $flops end 0]), with [llength $links] next links: [lmap link $links { expr {[lindex $link 0] eq "flop" ? [[lindex $link 1] getName] : [lindex $link 1]} }]"
      incr faults
      break
    }
    lassign [lindex $links 0] kind target parity
    if {$kind eq "port"} {
      set end $target
      break
    }
    lappend flops [list [$target getName] $parity]
    # The flop's QN drives the next link, which inverts once more.
    set net [[$target findITerm QN] getNet]
    set parity [expr {!$parity}]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "Scan chains: chain $chain ends at '$end'"
    incr faults
  }
  set clock [clock_source [[[$block findInst [lindex $flops 0 0]] findITerm CLK] getNet]]
  puts $file "chain $chain $clock scan_in\[$chain\] $end [llength $flops] $parity"
  set position 0
  foreach flop $flops {
    puts $file "$position [lindex $flop 1] [lindex $flop 0]"
    incr position
  }
  incr total [llength $flops]
  puts "Scan chains: chain $chain, [llength $flops] flops, out parity $parity"
}
close $file

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  puts "Scan chains: $total of $scan_flops scan flops are on a chain"
  incr faults
}
if {$faults} {
  error "Scan chains: $faults faults"
}
