# Pin order of a placed or final DEF, edge by edge: tclsh pin_table.tcl DEF OUT.txt
# Edges are walked clockwise round the L from its north-west corner. Supply pins are left out.
lassign $argv def out
if {$def eq "" || ![file readable $def]} {
  puts "FAIL cannot read '$def'"
  exit 1
}

set input [open $def]
set units ""
set polygon ""
set inside 0
set statement ""
set pins {}
set failures 0
while {[gets $input line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  regexp {^DIEAREA (.*);} $line -> polygon
  if {!$inside} {
    set inside [regexp {^PINS \d+ ;} $line]
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  append statement " " $line
  if {[string first ";" $line] < 0} {
    continue
  }
  set text [string trim $statement]
  set statement ""
  if {[regexp {\+ USE (POWER|GROUND)} $text]} {
    continue
  }
  if {![regexp {^- (\S+) .*\+ DIRECTION (\S+) .*\+ LAYER (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} \
      $text -> name direction layer x y]} {
    puts "FAIL unparsed pin: [string range $text 0 100]"
    incr failures
    continue
  }
  lappend pins [list [string map {\\ {}} $name] $direction $layer [expr {double($x) / $units}] \
    [expr {double($y) / $units}]]
}
close $input

set xs [lsort -real -unique [lmap {whole x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $polygon] { expr {double($x) / $units} }]]
set ys [lsort -real -unique [lmap {whole x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $polygon] { expr {double($y) / $units} }]]
if {[llength $xs] != 3 || [llength $ys] != 3 || [llength $pins] == 0} {
  puts "FAIL $def has no L outline or no pins"
  exit 1
}
lassign $xs left notch_x width
lassign $ys bottom notch_y height

# Edge of a pin and its place along the edge, clockwise
proc edge {x y} {
  global left notch_x width bottom notch_y height
  set near 0.5
  if {abs($y - $height) < $near} { return [list north $x] }
  if {abs($x - $width) < $near} { return [list east [expr {-$y}]] }
  if {abs($y - $bottom) < $near} { return [list south [expr {-$x}]] }
  if {abs($x - $notch_x) < $near && $y < $notch_y} { return [list "notch east" $y] }
  if {abs($y - $notch_y) < $near && $x < $notch_x} { return [list "notch north" [expr {-$x}]] }
  if {abs($x - $left) < $near} { return [list west $y] }
  return [list other 0]
}
set order {north east south "notch east" "notch north" west other}
set rows {}
foreach pin $pins {
  lassign $pin name direction layer x y
  lassign [edge $x $y] side along
  if {$side eq "other"} {
    puts "FAIL pin $name at $x $y is on no edge"
    incr failures
  }
  lappend rows [list [lsearch $order $side] $along $side $name $direction $layer $x $y]
}

file mkdir [file dirname $out]
set output [open $out w]
puts $output [format "%-12s %5s  %-18s %-7s %-5s %9s %9s" edge order pin dir layer x_um y_um]
set previous ""
set index 0
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank along side name direction layer x y
  if {$side ne $previous} {
    set index 0
    set previous $side
  }
  puts $output [format "%-12s %5d  %-18s %-7s %-5s %9.3f %9.3f" $side $index $name \
    [string tolower $direction] $layer $x $y]
  incr index
}
close $output
puts "pin_table: [llength $pins] pins in $out"
exit [expr {$failures > 0}]
