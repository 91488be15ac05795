# Copies a stitched netlist with chain 3 cut at its middle flop, whose scan input is tied
# low: tclsh break_chain.tcl CHAINS.txt NETLIST OUT.v
lassign $argv chain_file netlist out
set chain 3

set input [open $chain_file]
set flops {}
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set inside [expr {$number == $chain}]
  } elseif {$inside && [regexp {^\d+ [01] (\S+)$} $line -> instance]} {
    lappend flops [string map {\\ {}} $instance]
  }
}
close $input
if {[llength $flops] < 2} {
  puts stderr "break_chain: chain $chain not found in $chain_file"
  exit 1
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

set input [open $netlist]
set text [read $input]
close $input
set start [string first "\\$victim " $text]
if {$start < 0} {
  puts stderr "break_chain: $victim not found in $netlist"
  exit 1
}
set end [string first ");" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $statement {.SI(1'b0)} cut]} {
  puts stderr "break_chain: $victim has no SI connection"
  exit 1
}
set output [open $out w]
puts -nonewline $output [string replace $text $start $end $cut]
close $output
puts "break_chain: chain $chain cut at $victim"
