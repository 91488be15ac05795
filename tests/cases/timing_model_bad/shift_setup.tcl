# Doctors a timing model: tclsh shift_setup.tcl IN.lib OUT.lib PIN_PATTERN PICOSECONDS
# Adds the time to every value of the setup tables of the pins that match, as if the
# model had lost that much of the paths behind them.
lassign $argv in_lib out_lib pattern shift
set input [open $in_lib]
set lines [split [read $input] \n]
close $input

set inside_pin 0
set inside_setup 0
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside_pin [string match $pattern $name]
  }
  if {$inside_pin && [regexp {timing_type : (\w+)} $line -> type]} {
    set inside_setup [expr {$type eq "setup_rising"}]
  }
  if {$inside_pin && $inside_setup && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $shift}] }] ,]
    set line "$head$numbers$tail"
    incr changed
  }
  lappend result $line
}
if {$changed == 0} {
  puts "shift_setup: no setup table on $pattern"
  exit 1
}
set output [open $out_lib w]
puts -nonewline $output [join $result \n]
close $output
puts "shift_setup: $changed rows of $pattern moved by $shift ps"
