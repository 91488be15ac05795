# Scan flop swap
# Every flop becomes its scan twin with SE on scan_en. SI takes scan_en as well until the
# chains are stitched by location, so that no input floats; in func it is held at 0.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> kind flavour]} {
    continue
  }
  if {[string match ICG* $kind] || [string match SDF* $kind]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    lappend left "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    lappend left "[$inst getName] ($name)"
    continue
  }
  # The twin has two pins more, so it replaces the flop under the same name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  foreach pin {SE SI} {
    [$scan_flop findITerm $pin] connect $scan_enable
  }
  incr swapped
}
puts "Scan swap: $swapped flops"
if {[llength $left]} {
  error "Scan swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}

# Clock gates
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [[$inst findITerm SE] getNet]
  if {$test_enable eq "NULL" || [$test_enable getName] ne "scan_en"} {
    error "Scan swap: clock gate [$inst getName] has its SE pin off scan_en"
  }
}
