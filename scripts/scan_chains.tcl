# Reads the chain file of the scan stitching and writes the chains as a package for the
# shift testbench: tclsh scan_chains.tcl CHAINS.txt NETLIST OUT.sv
lassign $argv chain_file netlist out
foreach path [list $chain_file $netlist] {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL cannot read '$path'"
    exit 1
  }
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $text"
  }
}

# Chain file
# A header line per chain, then one line per flop from scan_in to scan_out.
set chains {}
set current -1
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (clk|hclk) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) ([01])$} $line \
      -> chain clock in_bit out_bit length parity]} {
    if {$in_bit != $chain || $out_bit != $chain} {
      fail "chain $chain runs from scan_in\[$in_bit\] to scan_out\[$out_bit\]"
    }
    if {[dict exists $chains $chain]} {
      fail "chain $chain is listed twice"
    }
    dict set chains $chain [dict create clock $clock length $length parity $parity flops {}]
    set current $chain
    continue
  }
  if {$current >= 0 && [regexp {^(\d+) ([01]) (\S+)$} $line -> position parity instance]} {
    set flops [dict get $chains $current flops]
    if {$position != [llength $flops]} {
      fail "chain $current: line '$line' is out of order"
    }
    lappend flops [string map {\\ {}} $instance]
    dict set chains $current flops $flops
    continue
  }
  fail "unparsed line: $line"
}
close $input

# Seven chains on clk and one on hclk
set clocks {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is missing"
    continue
  }
  set entry [dict get $chains $chain]
  set length [dict get $entry length]
  lappend clocks [dict get $entry clock]
  if {[llength [dict get $entry flops]] != $length} {
    fail "chain $chain lists [llength [dict get $entry flops]] flops, its header $length"
  }
  if {$length == 0} {
    fail "chain $chain is empty"
  }
}
if {[dict size $chains] != 8 || $clocks ne {clk clk clk clk clk clk clk hclk}} {
  fail "the chains are not seven on clk and one on hclk: $clocks"
}

# Every scan flop of the netlist on exactly one chain
set listed {}
dict for {chain entry} $chains {
  foreach flop [dict get $entry flops] {
    if {[dict exists $listed $flop]} {
      fail "$flop is on chains [dict get $listed $flop] and $chain"
    }
    dict set listed $flop $chain
  }
}
set scan_flops 0
set input [open $netlist]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*SDF\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(} $line -> instance]} {
    incr scan_flops
    if {![dict exists $listed $instance]} {
      fail "scan flop $instance is on no chain"
    }
  }
}
close $input
if {$scan_flops != [dict size $listed]} {
  fail "the netlist has $scan_flops scan flops, the chains [dict size $listed]"
}

if {$failures} {
  puts "scan_chains: $failures failures"
  exit 1
}

file mkdir [file dirname $out]
set output [open $out w]
set lengths {}
set parities {}
set longest 0
dict for {chain entry} $chains {
  lappend lengths [dict get $entry length]
  lappend parities [dict get $entry parity]
  set longest [expr {max($longest, [dict get $entry length])}]
}
puts $output "// Scan chains of $chain_file"
puts $output "package scan_chains;"
puts $output "  localparam int CHAINS = 8;"
puts $output "  localparam int LONGEST = $longest;"
puts $output "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $output "  localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $output "endpackage"
close $output
puts "scan_chains: lengths $lengths, out parities $parities"
