# Holds a leakage report by flavour (make g25-leakage) to a bound on the standard cells at one
# corner: tclsh check_leakage.tcl REPORT CORNER LIMIT_MW
lassign $argv report corner limit
if {$limit eq "" || ![string is double -strict $limit]} {
  puts "FAIL usage: check_leakage.tcl REPORT CORNER LIMIT_MW"
  exit 1
}
if {![file readable $report]} {
  puts "FAIL cannot read $report"
  exit 1
}

# Sections
# Each corner's section opens with its heading and holds R, L, SL, macro and total lines.
set sections [dict create]
set current ""
set input [open $report]
while {[gets $input line] >= 0} {
  if {[regexp {^leakage at (\S+), } $line -> name]} {
    set current $name
    dict set sections $current {}
    continue
  }
  if {$current eq "" || [string trim $line] eq ""} {
    puts "FAIL unparsed line: $line"
    exit 1
  }
  if {[regexp {^\s+(R|L|SL|macro)\s+(\d+) instances\s+([0-9.]+) mW\s+[0-9.]+%$} $line -> group count mw]} {
    dict set sections $current $group [list $count $mw]
  } elseif {[regexp {^\s+total\s+([0-9.]+) mW$} $line -> mw]} {
    dict set sections $current total $mw
  } else {
    puts "FAIL unparsed line: $line"
    exit 1
  }
}
close $input

if {![dict exists $sections $corner]} {
  puts "FAIL no section for $corner in $report"
  exit 1
}
set section [dict get $sections $corner]
foreach group {R L SL macro total} {
  if {![dict exists $section $group]} {
    puts "FAIL the $corner section has no $group line"
    exit 1
  }
}

# Standard cells
set cells 0.0
set instances 0
foreach group {R L SL} {
  lassign [dict get $section $group] count mw
  set cells [expr {$cells + $mw}]
  incr instances $count
}
if {$instances == 0} {
  puts "FAIL no standard cells in the $corner section"
  exit 1
}
puts [format "standard cells at %s: %.4f mW over %d instances (SLVT %.4f mW), limit %.4f mW" \
  $corner $cells $instances [lindex [dict get $section SL] 1] $limit]
if {$cells > $limit} {
  puts [format "FAIL standard-cell leakage at %s %.4f mW is over %.4f mW" $corner $cells $limit]
  exit 1
}
puts "check_leakage: passed"
