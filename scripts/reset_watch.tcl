# Lists the valid and enable registers of a netlist for the four-state reset check:
#   tclsh reset_watch.tcl netlist|rtl NETLIST OUT.sv
# With rtl, the same registers are named as the RTL holds them.
lassign $argv style netlist out
if {$style ni {netlist rtl} || $out eq ""} {
  puts stderr "usage: reset_watch.tcl netlist|rtl NETLIST OUT.sv"
  exit 1
}
if {![file readable $netlist]} {
  puts stderr "reset_watch: cannot read $netlist"
  exit 1
}

# Flop instances
# A register is watched when its own name holds "valid" or ends in a write or chip
# enable (we, ce), such as stage_valid[3] or bank_we[2].
set pattern {valid|(^|_)(we|ce)$}
set input [open $netlist]
set flops {}
while {[gets $input line] >= 0} {
  if {![regexp {^\s*(?:DFF|SDF)\w+_ASAP7_75t_\w+\s+\\(\S+)\s*\(} $line -> instance]} {
    continue
  }
  regsub {\$_[A-Z0-9_]+_$} $instance {} register
  set leaf [lindex [split $register .] end]
  regsub {(\[\d+\])+$} $leaf {} leaf
  if {[regexp $pattern $leaf]} {
    lappend flops [list $register $instance]
  }
}
close $input

file mkdir [file dirname $out]
set output [open $out w]
puts $output "// Valid and enable registers of $netlist"
puts $output "module reset_watch;"
puts $output "  localparam int COUNT = [llength $flops];"
puts $output "  logic \[[expr {max([llength $flops], 1) - 1}]:0\] bits;"
puts $output "  string names \[[expr {max([llength $flops], 1)}]\];"
set index 0
foreach flop [lsort -dictionary -index 0 $flops] {
  lassign $flop register instance
  if {$style eq "netlist"} {
    puts $output "  assign bits\[$index\] = reset_known_tb.dut.\\$instance .QN;"
  } else {
    puts $output "  assign bits\[$index\] = reset_known_tb.dut.$register;"
  }
  puts $output "  initial names\[$index\] = \"$register\";"
  incr index
}
if {$index == 0} {
  puts $output "  assign bits = '0;"
}
puts $output "endmodule"
close $output
puts "reset_watch: [llength $flops] registers"
