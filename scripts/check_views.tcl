# Reads the hand-off views back and holds their ports to one another
set platform $::env(FLOW_HOME)/platforms/asap7
set dir $::env(HANDOFF_DIR)
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# Abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $dir/jilin_irx.lef
set master [[ord::get_db] findMaster jilin_irx]
if {$master eq "NULL"} {
  puts "FAIL no jilin_irx in $dir/jilin_irx.lef"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]

# Timing models
foreach corner {ss ff} {
  read_liberty $dir/jilin_irx_$corner.lib
  set cell [lindex [get_lib_cells jilin_irx_$corner/jilin_irx] 0]
  if {$cell eq ""} {
    fail "no cell jilin_irx in jilin_irx_$corner.lib"
    continue
  }
  # Buses come with their bits, and only the bits are compared.
  set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
  set lib_pins [lsort [lmap name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]]
  if {$lib_pins ne $lef_pins} {
    fail "the $corner model's pins differ from the abstract's"
  }
}

# Netlist ports
set netlist [open $dir/jilin_irx.v]
set header ""
while {[gets $netlist line] >= 0} {
  append header " " $line
  if {[string first ";" $line] >= 0} {
    break
  }
}
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $netlist
if {[lsort $ports] ne $lef_pins} {
  fail "the netlist's ports differ from the abstract's pins"
}

puts "check_views: [llength $lef_pins] signal pins in the abstract, the models and the netlist"
if {$failures} {
  puts "check_views: $failures failures"
  exit 1
}
puts "check_views: passed"
