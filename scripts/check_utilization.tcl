# Utilization over the L at the start (synthesized netlist, flops at their scan twins) and
# after placement. The start must be the specification's 47% to within 0.5 points.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef

set failures 0
proc fail {text} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $text"
  }
}
foreach name {STAGE_DEF NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name is not given or cannot be read"
    exit 1
  }
}
read_def $::env(STAGE_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

# The L
set box [$block getDieArea]
set width [expr {[$box dx] / $dbu}]
set height [expr {[$box dy] / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
}
set corners [lsort -unique $corners]
set xs [lsort -real -unique [lmap corner $corners { lindex $corner 0 }]]
set ys [lsort -real -unique [lmap corner $corners { lindex $corner 1 }]]
if {[llength $corners] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  fail "the outline is not an L: $corners"
  exit 1
}
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set l_area [expr {$width * $height - $notch_x * $notch_y}]

# Start: the synthesized netlist
# The scan swap after the floorplan turns every flop into its scan twin, so the outline
# is sized for the twins.
set twins {DFFHQN SDFH DFFLQN SDFL}
set start_cells 0.0
set start_macros 0.0
set instances 0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $line -> cell]} {
    continue
  }
  if {$cell in {module input output inout wire assign}} {
    continue
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "netlist cell $cell has no LEF view"
    continue
  }
  incr instances
  if {[regexp {^(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_\w+)$} $cell -> kind rest]} {
    set twin [$db findMaster "[dict get $twins $kind]$rest"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set start_macros [expr {$start_macros + [area_of $master]}]
  } else {
    set start_cells [expr {$start_cells + [area_of $master]}]
  }
}
close $netlist
if {$instances == 0} {
  fail "no instances read from $::env(NETLIST)"
}

# Spare cells join the layout after synthesis, so those of the placed design are added
# to the start.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set spare_cells 0
set spare_area 0.0
if {$spare_prefix ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    }
  }
}
# Before placement the spares' planned area stands in for them.
set planned_spares [expr {[info exists ::env(SPARE_AREA_UM2)] ? $::env(SPARE_AREA_UM2) : ""}]
if {$planned_spares ne ""} {
  if {$spare_prefix ne "" || ![string is double -strict $planned_spares]} {
    fail "SPARE_AREA_UM2 must be a number, and is not given with SPARE_PREFIX"
    exit 1
  }
  set spare_area $planned_spares
}
set start [expr {100.0 * ($start_cells + $spare_area + $start_macros) / $l_area}]

# Placed design
set placed_cells 0.0
set placed_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set placed_macros [expr {$placed_macros + [area_of $master]}]
  } elseif {[$master getType] eq "CORE"} {
    set placed_cells [expr {$placed_cells + [area_of $master]}]
  }
}
set placed [expr {100.0 * ($placed_cells + $placed_macros) / $l_area}]

puts [format "L %.3f x %.3f um less a notch of %.3f x %.3f um: %.0f um2" \
  $width $height $notch_x $notch_y $l_area]
if {$spare_prefix ne ""} {
  puts [format "spares: %d cells named %s*, %.1f um2, counted in the start" \
    $spare_cells $spare_prefix $spare_area]
}
if {$planned_spares ne ""} {
  puts [format "spares: %.1f um2 as planned, counted in the start" $spare_area]
}
puts [format "start:  cells %.0f um2, macros %.0f um2, utilization %.2f%%" $start_cells $start_macros $start]
puts [format "placed: cells %.0f um2, macros %.0f um2, utilization %.2f%%" $placed_cells $placed_macros $placed]
if {abs($start - 47.0) > 0.5} {
  fail [format "starting utilization %.2f%% is not 47%% to within 0.5 points" $start]
}
if {$placed_cells == 0.0} {
  fail "no standard cells placed"
}

if {$failures} {
  puts "check_utilization: $failures failures"
  exit 1
}
puts "check_utilization: passed"
