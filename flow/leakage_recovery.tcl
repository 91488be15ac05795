# Leakage recovery on the routed database, ahead of the timing ECO
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(FLOW_RESULTS)
set started [clock seconds]

# Libraries
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set files {}
  foreach flavour {R L SL} {
    foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_${release}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib
  foreach file $files {
    read_liberty -corner $corner $file
  }
  set libraries($corner) $files
}

# Database and func constraints
read_db $results/5_route.odb
read_sdc -mode func $results/5_route.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted timing
# The parasitics reach the timer only through a SPEF file. A flavour swap keeps every pin
# and wire, so one extraction serves every batch.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/5_5_leakage.spef
write_spef $spef
read_spef $spef

# Shift mode
# The flow's SDC holds func alone. The project's constraints give shift when SIGNOFF_MODE
# says so, and they are read into a second timer mode with a scene at FF, so that every
# batch is timed in both modes in one session. They place the port budgets at the mean
# clock arrival, so they are read once the wires are in, and the SPEF is read again for
# the new scene.
set ::env(SIGNOFF_MODE) shift
# Run outside make, the compute period is taken from the flow's SDC.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  set ::env(CLK_PERIOD_PS) [get_property [get_clocks clk] period]
}
set ::clock_tree_built 1
read_sdc -mode shift constraints/jilin_irx_1g25.sdc
define_scene shift_fast -mode shift -liberty $libraries(fast)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
read_spef $spef

# Figures of a batch
# Setup at SS in func, hold at FF in func and shift, and the slew count. Both modes hold
# scan_en and scan_mode constant, so their trees get no slew, yet scan_en switches between
# capture and shift. The slews are therefore counted with the case analysis lifted.
proc figures {} {
  set values {}
  foreach {scene check} {slow max fast min shift_fast min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $check]]
  }
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  lappend values [sta::max_slew_violation_count]
  set_case_analysis 0 $controls
  return $values
}

proc worse {before after} {
  lassign $before setup hold_func hold_shift slews
  lassign $after new_setup new_hold_func new_hold_shift new_slews
  expr {$new_setup < $setup || $new_hold_func < $hold_func || $new_hold_shift < $hold_shift
    || ($new_slews > 0 && $new_slews > $slews)}
}

# Worst setup slack through any pin of a cell, large where the cell is untimed
# The worst over the scenes is the one at SS in func, since shift runs at 10 ns.
proc worst_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Leakage at SS by flavour, from the timer's power report of the cells one by one, as the
# final layout's leakage report reads it
proc leakage {} {
  set file [file join $::env(FLOW_REPORTS) leakage_recovery.[pid].json]
  set sums {}
  foreach flavour {R L SL} {
    report_power -corner slow -instances [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavour"] \
      -digits 6 -format json > $file
    set input [open $file]
    set sum 0.0
    foreach {match value} [regexp -all -inline {"leakage":\s*([-+0-9.eE]+)} [read $input]] {
      set sum [expr {$sum + $value}]
    }
    close $input
    dict set sums $flavour [expr {$sum * 1e3}]
  }
  file delete $file
  return $sums
}

# Flavour counts of the standard cells, without taps, fillers and decaps
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Test-control trees
# The fan-out of a port through buffers and inverters
proc control_tree {port} {
  set tree {}
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $tree $name]} {
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set tree $name 1
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return [dict keys $tree]
}

set test_cells [dict create]
foreach port {scan_en scan_mode} {
  set tree [control_tree $port]
  foreach name $tree {
    dict set test_cells $name 1
  }
  puts "Leakage: $port tree of [llength $tree] buffers and inverters"
}

# Candidates
# SLVT cells go to LVT and LVT cells to RVT, which have the same footprint and pins. Every
# cell with a pin on the clock network stays as it is, the flops included, because a
# slower clock cell adds about 4 ps at FF a stage and takes hold margin from its sinks and
# from the SRAMs' 60 ps clock lead. The test-control trees stay too, since their slack
# under case analysis says nothing. Tie, tap, fill and decap cells, the spares and
# dont_touch cells are not touched.
proc on_clock_network {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set db [ord::get_db]
set candidates [dict create SL {} L {}]
set left_out [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
    set reason physical
  } elseif {[string match spare_* $name]} {
    set reason spare
  } elseif {[[$block findInst $name] isDoNotTouch]} {
    set reason dont_touch
  } elseif {[string match ICG* $master] || [on_clock_network $cell]} {
    set reason clock
  } elseif {[dict exists $test_cells $name]} {
    set reason test
  } else {
    set reason ""
  }
  if {$reason ne ""} {
    dict incr left_out "$flavour $reason"
  } else {
    dict lappend candidates $flavour $cell
  }
}
foreach flavour {SL L} {
  set line "Leakage: [llength [dict get $candidates $flavour]] $flavour candidates, left out"
  foreach reason {clock test physical spare dont_touch} {
    set count [expr {[dict exists $left_out "$flavour $reason"] ? [dict get $left_out "$flavour $reason"] : 0}]
    append line " $count $reason"
  }
  puts $line
}

# Slower flavour of a master, if the database and the libraries hold it and it is usable
proc slower {master} {
  global db slower_of
  if {![info exists slower_of($master)]} {
    set slower_of($master) ""
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
      set target $base[dict get {SL L L R} $flavour]
      set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
      if {[$db findMaster $target] ne "NULL" && $lib_cell ne "" && ![get_property $lib_cell dont_use]} {
        set slower_of($master) $target
      }
    }
  }
  return $slower_of($master)
}

set counts_before [flavour_counts]
set leakage_before [leakage]
set figures_now [figures]
lassign $figures_now setup hold_func hold_shift slews
puts [format "Leakage: before, setup SS %.1f ps, hold FF func %.1f ps, shift %.1f ps, %d slew violations" \
  $setup $hold_func $hold_shift $slews]

# Swap margin
# A swapped cell must keep more than 30 ps of setup slack at SS, which is checked once its
# batch is timed. The speed grade's worst path reads 14 ps in this session and 20 ps at
# sign-off, so the margin keeps swapped paths clear of it, with room for extraction
# differences path by path and for the nets that the timing ECO reroutes nearby. A cell
# is tried only if its slack also covers the delay that the slower flavour adds at SS,
# about 7 ps from SLVT to LVT and 11 ps from LVT to RVT (MAJx2, XOR2x1).
set swap_margin 30.0
set flavour_delay [dict create SL 7.0 L 11.0]

# Margin of every swapped cell
# The timer adds delay where inputs of a gate switch together, so a swap can also slow a
# path that it does not lie on, by moving the arrival at a side input. Cells of the batch
# that fall under the margin go back, until none does, and then every earlier swap must
# still hold the margin, or the batch fails.
proc hold_margin {cells margin} {
  global origin changes
  set before [dict create]
  foreach change $changes {
    dict set before {*}$change
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    set under {}
    foreach cell $cells {
      if {[get_property $cell ref_name] ne [dict get $before $cell] && [worst_slack $cell] <= $margin} {
        lappend under $cell
      }
    }
    if {![llength $under]} {
      break
    }
    foreach cell $under {
      lappend changes [list $cell [get_property $cell ref_name]]
      replace_cell $cell [dict get $before $cell]
    }
  }
  dict for {cell master} $origin {
    if {[get_property $cell ref_name] ne $master && [worst_slack $cell] <= $margin} {
      return 0
    }
  }
  return 1
}

# Batches
# Untried candidates go in order of slack, largest first. A batch that makes any figure
# worse is undone and split in two, down to a few cells.
set batch_size 500
set smallest_batch 8
set batch 0
set origin [dict create]
foreach cell [concat [dict get $candidates SL] [dict get $candidates L]] {
  dict set origin $cell [get_property $cell ref_name]
}
foreach {flavour label} {SL "SLVT to LVT" L "LVT to RVT"} {
  set tried [dict create]
  set queue {}
  while 1 {
    if {![llength $queue]} {
      set ranked {}
      set floor [expr {$swap_margin + [dict get $flavour_delay $flavour]}]
      dict for {cell master} $origin {
        if {[dict exists $tried $cell] || ![string match *_ASAP7_75t_$flavour [get_property $cell ref_name]]} {
          continue
        }
        set slack [worst_slack $cell]
        if {$slack > $floor && [slower [get_property $cell ref_name]] ne ""} {
          lappend ranked [list $cell $slack]
        }
      }
      if {![llength $ranked]} {
        break
      }
      set queue [list [lmap entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 $batch_size-1] \
        {lindex $entry 0}]]
    }
    set cells [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr batch

    set changes {}
    foreach cell $cells {
      dict set tried $cell 1
      set master [get_property $cell ref_name]
      lappend changes [list $cell $master]
      replace_cell $cell [slower $master]
    }
    set held [hold_margin $cells $swap_margin]
    set kept 0
    foreach cell $cells {
      if {![string match *_ASAP7_75t_$flavour [get_property $cell ref_name]]} {
        incr kept
      }
    }
    set back [expr {[llength $changes] - [llength $cells]}]

    if {$held} {
      set figures_after [figures]
      set failed [worse $figures_now $figures_after]
      set result "undone"
    } else {
      set figures_after $figures_now
      set failed 1
      set result "undone for an earlier swap"
    }
    if {$failed} {
      foreach change [lreverse $changes] {
        replace_cell {*}$change
      }
      set kept 0
      if {[llength $cells] >= 2 * $smallest_batch} {
        set half [expr {[llength $cells] / 2}]
        set queue [linsert $queue 0 [lrange $cells 0 $half-1] [lrange $cells $half end]]
        append result ", split"
      }
    } else {
      set figures_now $figures_after
      set result "kept"
    }
    lassign $figures_after setup hold_func hold_shift slews
    puts [format "Leakage: batch %d, %s, %d tried, %d swapped, %d back under margin, %s; setup SS %.2f ps,\
      hold FF func %.2f ps, shift %.2f ps, %d slew violations" $batch $label [llength $cells] $kept \
      $back $result $setup $hold_func $hold_shift $slews]
  }
}

# Summary
lassign $figures_now setup hold_func hold_shift slews
puts [format "Leakage: after, setup SS %.1f ps, hold FF func %.1f ps, shift %.1f ps, %d slew violations" \
  $setup $hold_func $hold_shift $slews]
set moves [dict create]
dict for {cell master} $origin {
  set now [get_property $cell ref_name]
  if {$now ne $master} {
    dict incr moves "[regsub {.*_} $master ""] to [regsub {.*_} $now ""]"
  }
}
puts "Leakage: $batch batches, swaps by flavour $moves"
set counts_after [flavour_counts]
foreach {label counts} [list before $counts_before after $counts_after] {
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "Leakage: %s, %d cells, RVT %d, LVT %d, SLVT %d (%.2f%%)" $label $cells [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
}
set leakage_after [leakage]
foreach {label sums} [list before $leakage_before after $leakage_after] {
  puts [format "Leakage: %s, at SS RVT %.4f mW, LVT %.4f mW, SLVT %.4f mW, standard cells %.4f mW" $label \
    [dict get $sums R] [dict get $sums L] [dict get $sums SL] \
    [expr {[dict get $sums R] + [dict get $sums L] + [dict get $sums SL]}]]
}
puts "Leakage: [expr {[clock seconds] - $started}] s"

write_db $results/5_5_leakage.odb
