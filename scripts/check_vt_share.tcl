# Holds a DEF to the specification's SLVT share: tclsh check_vt_share.tcl DEF [LIMIT_PERCENT]
# Taps, fillers and decaps are left out of the count, and so are the SRAM macros.
lassign $argv def limit
if {$limit eq ""} {
  set limit 25.0
}
if {![file readable $def]} {
  puts "FAIL cannot read $def"
  exit 1
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $text"
  }
}

# Components
# Each statement runs to its semicolon and may span lines.
set input [open $def]
set declared -1
set inside 0
set statement ""
set components 0
set flavours [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
while {[gets $input line] >= 0} {
  if {!$inside} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
    }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set inside 2
    break
  }
  append statement " " $line
  if {[string first ";" $line] < 0} {
    continue
  }
  set text [string trim $statement]
  set statement ""
  if {![regexp {^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$} $text -> name master]} {
    fail "unparsed component: [string range $text 0 80]"
    continue
  }
  incr components
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  } elseif {$master in {fakeram_256x128 fakeram7_256x256}} {
    incr macros
  } else {
    fail "component $name has an unknown master $master"
  }
}
close $input

if {$inside != 2} {
  fail "no complete COMPONENTS section in $def"
}
if {[string trim $statement] ne ""} {
  fail "unterminated component: [string range [string trim $statement] 0 80]"
}
if {$declared != $components} {
  fail "COMPONENTS declares $declared, $components read"
}

set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
set share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0.0}]
puts [format "%s: %d cells (RVT %d, LVT %d, SLVT %d), %d physical, %d macros" \
  [file tail $def] $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  $physical $macros]
puts [format "SLVT share %.2f%%, limit %.2f%%" $share $limit]
if {$cells == 0} {
  fail "no standard cells"
}
if {$share > $limit} {
  fail [format "SLVT share %.2f%% is over %.2f%%" $share $limit]
}

if {$failures} {
  puts "check_vt_share: $failures failures"
  exit 1
}
puts "check_vt_share: passed"
