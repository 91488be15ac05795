# Gives the layout tool's abstract the L outline: tclsh abstract_lef.tcl IN.lef FINAL.def OUT.lef
# Every layer up to the supply pins' metal is obstructed over the L, the notch is left
# free on every layer, and the layers above stay open for the chip's grid.
lassign $argv in_lef def out_lef
foreach path [list $in_lef $def] {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL cannot read '$path'"
    exit 1
  }
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# The L from the DEF
set input [open $def]
set units ""
set polygon ""
while {[gets $input line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA (.*);} $line -> polygon]} {
    break
  }
  if {[regexp {^(COMPONENTS|PINS) } $line]} {
    break
  }
}
close $input
set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $polygon]
set xs {}
set ys {}
foreach {whole x y} $points {
  lappend xs [expr {double($x) / $units}]
  lappend ys [expr {double($y) / $units}]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
if {$units eq "" || [llength $points] != 18 || [llength $xs] != 3 || [llength $ys] != 3} {
  puts "FAIL the die of $def is not an L: $polygon"
  exit 1
}
lassign $xs left notch_x width
lassign $ys bottom notch_y height

# Read the abstract
# Pins and the rest pass unchanged. The obstruction section is rebuilt.
set input [open $in_lef]
set lines [split [read $input] \n]
close $input
set kept {}
set obstruction_layers {}
set pin ""
set layer ""
set pin_layers {}
set section ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s*END\s*$} $line]} {
      set section ""
      lappend kept @OBS@
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend obstruction_layers $layer
    } elseif {![regexp {^\s*RECT\s} $line]} {
      fail "unparsed obstruction line: $line"
    }
    continue
  }
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> size_x size_y]} {
    if {abs($size_x - $width) > 0.001 || abs($size_y - $height) > 0.001} {
      fail "the abstract's size $size_x by $size_y is not the die's $width by $height"
    }
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend pin_layers $layer
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {min($x0, $x1) < $notch_x - 0.0005 && min($y0, $y1) < $notch_y - 0.0005} {
      fail "pin $pin has a shape in the notch: $x0 $y0 $x1 $y1"
    }
  }
  lappend kept $line
}
if {[llength [lsearch -all $kept @OBS@]] != 1} {
  fail "the abstract has no single obstruction section"
}

# Highest metal of the pins
set top_metal 0
foreach layer $pin_layers {
  if {[regexp {^M(\d+)$} $layer -> index]} {
    set top_metal [expr {max($top_metal, $index)}]
  }
}
if {$top_metal == 0} {
  fail "no pin on a metal layer"
}

# Obstructions over the L
set obstruction [list "  OBS"]
set blocked {}
foreach layer $obstruction_layers {
  if {$layer eq "Pad" || ([regexp {^M(\d+)$} $layer -> index] && $index > $top_metal)} {
    continue
  }
  lappend blocked $layer
  lappend obstruction "    LAYER $layer ;"
  lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" $notch_x $bottom $width $notch_y]
  lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $notch_y $width $height]
}
lappend obstruction "  END"
if {[llength $blocked] == 0} {
  fail "no layer to obstruct"
}

if {$failures} {
  puts "abstract_lef: $failures failures"
  exit 1
}

set output [open $out_lef w]
foreach line $kept {
  if {$line eq "@OBS@"} {
    puts $output [join $obstruction \n]
  } elseif {[regexp {^MACRO } $line]} {
    puts $output [format "# Outline: an L of %.3f by %.3f um without its southwest notch of %.3f by %.3f um." \
      $width $height $notch_x $notch_y]
    puts $output "# The notch is free on every layer. Above M$top_metal the block is open for the chip's grid."
    puts $output $line
  } else {
    puts $output $line
  }
}
close $output
puts [format "abstract_lef: L %.3f x %.3f um, notch %.3f x %.3f um, obstructed %s, supply and pins up to M%d" \
  $width $height $notch_x $notch_y [join $blocked {, }] $top_metal]
