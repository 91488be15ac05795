# Worst setup path of each path class of the speed grade's plan, at SS, on a saved stage
# Placed stages are timed on estimated wires, routed ones on extracted parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {R L SL} {
  foreach kind {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_SS_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source $::env(PROJECT_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc short {name} {
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  return $name
}

proc cells {args} {
  set found {}
  foreach pattern $args {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "$pattern matches no cell"
    }
    lappend found {*}$matched
  }
  return $found
}

# Worst path of a class: slack, depth in gates, start and end
proc worst_path {label args} {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    error "$label: no path"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set depth 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    if {[[$point pin] instance] eq [[$previous pin] instance]} {
      incr depth
    }
    set previous $point
  }
  puts [format "%-28s %8s %5d  %s -> %s" $label [ps [$end slack]] $depth \
    [short [get_full_name [get_property $end startpoint]]] [short [get_full_name [$end pin]]]]
}

set fft u_fft_engine
set buffers [get_cells -filter "ref_name == fakeram_256x128" *]
puts [format "%-28s %8s %5s  %s" class slack depth "start -> end"]
worst_path "worst"
worst_path "SCO tracker" -to [cells u_sco_tracker.*]
worst_path "vectoring CORDICs" -to [cells u_cordic_vector*]
worst_path "rotating CORDICs" -to [cells u_equalizer.g_port*.u_rotate.*]
worst_path "butterfly" -to [cells $fft.g_butterfly*.u_butterfly.*]
worst_path "twiddle multipliers" -to [cells $fft.g_butterfly*.g_multiplier*.u_multiplier.*]
worst_path "block scaler" -to [cells $fft.u_scaler.*]
worst_path "twiddle ROM" -to [cells $fft.g_butterfly*.u_twiddle_rom.*]
worst_path "LMS update" -to [cells u_equalizer.u_lms.*]
worst_path "write collect" -to [cells $fft.u_write_shuffle.bank_wdata*]
worst_path "into the buffers" -to $buffers
worst_path "read staging" -to [cells $fft.u_read_shuffle.staging*]
worst_path "read shuffle" -to [cells $fft.u_read_shuffle.operands*]
worst_path "channel estimator" -to [cells u_chan_estimator.*]
worst_path "equalizer, other" -to [cells u_equalizer.*]
worst_path "bin output" -to [get_ports {bin_valid bin_data[*]}]
worst_path "from bin_ready" -from [get_ports bin_ready]
worst_path "sample packer" -to [cells u_sample_packer.*]
worst_path "crossings" -from [get_clocks hclk] -to [get_clocks clk]
report_tns
