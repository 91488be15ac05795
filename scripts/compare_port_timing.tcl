# Port slack of the block against that of its timing model in the test top
#   tclsh compare_port_timing.tcl TOLERANCE_PS {CORNER BLOCK.txt TOP.txt MODEL.lib}..
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

set tolerance [lindex $argv 0]
set runs [lrange $argv 1 end]
if {![string is double -strict $tolerance] || [llength $runs] == 0 || [llength $runs] % 4} {
  puts "FAIL usage: compare_port_timing.tcl TOLERANCE_PS {CORNER BLOCK TOP MODEL}.."
  exit 1
}

proc read_results {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
    return {}
  }
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  return $lines
}

# Insertion delay of a model clock pin at a slew, from its clock tree tables
proc model_insertion {path clock kind slew} {
  set input [open $path]
  set library [read $input]
  close $input
  set start [string first "pin(\"$clock\")" $library]
  if {$start < 0} {
    return ""
  }
  set arc [string map [list KIND $kind] {timing_type : KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"\)}]
  if {![regexp $arc [string range $library $start end] -> template values]} {
    return ""
  }
  set table [string map [list NAME $template] {lu_table_template\(NAME\)[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $table $library -> index]} {
    return ""
  }
  set xs [split $index ,]
  set ys [split $values ,]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    if {$slew <= $x1 || $i == [llength $xs] - 1} {
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys 0]
}

set rows {}
set clocks {}
foreach {corner block_file top_file model_file} $runs {
  set block {}
  set top {}
  foreach {name file} [list block $block_file top $top_file] {
    set seen_corner ""
    foreach line [read_results $file] {
      if {[regexp {^corner (\S+)} $line -> seen_corner]} {
        continue
      }
      if {[regexp {^slack (\S+) (\S+) (\S+) (\S+)} $line -> group direction check value]} {
        dict set $name "$group $direction" $check $value
      } elseif {[regexp {^tree (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)} $line -> clock kind count low mean high]} {
        dict set clocks $corner $clock tree $kind [list $count $low $mean $high]
      } elseif {[regexp {^reference (\S+) (\S+) (\S+) \S+ (\S+)} $line -> clock side value port]} {
        dict set clocks $corner $clock reference $side [expr {$value - $port}]
      } elseif {[regexp {^model_pin (\S+) (\S+)} $line -> clock slew]} {
        foreach kind {min max} {
          set value [model_insertion $model_file $clock $kind $slew]
          if {$value eq ""} {
            fail "$model_file has no ${kind}_clock_tree_path on $clock"
          } else {
            dict set clocks $corner $clock model $kind $value
          }
        }
      }
    }
    if {$seen_corner ne $corner} {
      fail "$file is for corner '$seen_corner', not $corner"
    }
  }
  if {[dict size $block] == 0 || [lsort [dict keys $block]] ne [lsort [dict keys $top]]} {
    fail "the block and the top at $corner have different port groups"
    continue
  }

  # Slack of each group and check
  dict for {group checks} $block {
    foreach check {setup hold} {
      set ours [dict get $checks $check]
      set theirs [dict get $top $group $check]
      if {![string is double -strict $ours] || ![string is double -strict $theirs]} {
        fail "$group $check at $corner is not timed (block $ours, top $theirs)"
        continue
      }
      set difference [expr {$theirs - $ours}]
      lappend rows [list $corner $group $check $ours $theirs $difference]
      if {abs($difference) > $tolerance} {
        fail [format "%s %s at %s: the model gives %.2f ps, the block %.2f ps, which differs by %.2f ps" \
          $group $check $corner $theirs $ours $difference]
      }
    }
  }
}

puts [format "%-6s %-12s %-6s %10s %10s %8s" corner group check block model difference]
foreach row $rows {
  puts [format "%-6s %-12s %-6s %10.2f %10.2f %8.2f" {*}$row]
}
puts ""
puts "Insertion delay from the clock pin (ps): the built tree's min, mean and max at the registers and the"
puts "model's min and max clock tree paths, nominal; the reference register of the budgets, late and early with derates"
dict for {corner by_clock} $clocks {
  dict for {clock facts} $by_clock {
    if {![dict exists $facts tree registers] || ![dict exists $facts model max]} {
      fail "no insertion delays for $clock at $corner"
      continue
    }
    lassign [dict get $facts tree registers] count low mean high
    set line [format "%-3s %-5s registers %5d  %7.1f %7.1f %7.1f  model %7.1f %7.1f" $corner $clock $count \
      $low $mean $high [dict get $facts model min] [dict get $facts model max]]
    foreach kind {macros gates} {
      if {[dict exists $facts tree $kind]} {
        lassign [dict get $facts tree $kind] count low mean high
        append line [format "  %s %d %.1f to %.1f" $kind $count $low $high]
      }
    }
    if {[dict exists $facts reference late]} {
      append line [format "  reference %.1f %.1f" [dict get $facts reference late] [dict get $facts reference early]]
    }
    puts $line
  }
}

if {$failures} {
  puts "compare_port_timing: $failures failures, tolerance $tolerance ps"
  exit 1
}
puts "compare_port_timing: [llength $rows] slacks within $tolerance ps"
