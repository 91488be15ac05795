# Worst slack of each port group, for the block on its final netlist or for the test
# top that holds its timing model. One corner a session.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set design $::env(PORT_DESIGN)
set out $::env(PORT_TIMING)
if {$corner ni {SS FF} || $design ni {block top}} {
  error "port_timing: CORNER must be SS or FF and PORT_DESIGN block or top"
}
foreach name {NETLIST SPEF PROJECT_SDC MODEL TOP_NETLIST TOP_SDC ABSTRACT REFERENCE} {
  if {[info exists ::env($name)] && ![file readable $::env($name)]} {
    error "port_timing: cannot read $name $::env($name)"
  }
}

# Libraries of the corner
# The driving cell of the budgets comes from the buffer library, in the top too.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  set groups [list INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz]
  if {$design eq "block"} {
    lappend groups SEQ_${flavour}VT_${corner}_nldm_220123.lib SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
      AO_${flavour}VT_${corner}_nldm_211120.lib.gz OA_${flavour}VT_${corner}_nldm_211120.lib.gz
  }
  foreach file $groups {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Design and constraints
if {$design eq "block"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  read_verilog $::env(NETLIST)
  link_design jilin_irx
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_liberty $::env(MODEL)
  read_lef $::env(ABSTRACT)
  read_verilog $::env(TOP_NETLIST)
  link_design jilin_irx_top

  # Arrivals of the block's reference registers at this corner
  set input [open $::env(REFERENCE)]
  while {[gets $input line] >= 0} {
    if {[regexp {^reference (\S+) (\S+) (\S+) (\S+)} $line -> clock side value corner_read] && $corner_read eq $corner} {
      set reference_arrival($clock,$side) $value
    }
  }
  close $input
  source $::env(TOP_SDC)
}

set output [open $out w]
puts $output "corner $corner"
puts $output "design $design"

# Port groups
# Each input group is timed from its ports, each output group to them.
set groups {
  samples in {afe_valid afe_first afe_short afe_data0[*] afe_data1[*]}
  reset in {rst_n}
  bins in {bin_ready}
  bins out {bin_valid bin_data[*]}
  ahb in {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  ahb out {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
  scan in {scan_in[*]}
  scan out {scan_out[*]}
}
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  foreach {check delay} {setup max hold min} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set slacks [lmap path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
      get_property $path slack
    }]
    if {[llength $slacks]} {
      set worst [tcl::mathfunc::min {*}$slacks]
      puts $output [format "slack %s %s %s %.2f" $group $direction $check $worst]
    } else {
      puts $output "slack $group $direction $check none"
    }
  }
}

# Clock arrivals
# In the block, budgets count from the reference register of each clock, with the
# derates. The tree is then measured without them, since the model's clock tree arcs
# are nominal, at every sink from the clock port. In the top, the slew at the model's
# clock pin picks the model's insertion delay from its tables.
proc arrival_at_port {clock property} {
  tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets $clock]] { get_property $pin $property }]
}
if {$design eq "block"} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
      puts $output [format "reference %s %s %.3f %s %.3f" $clock $side [get_property $pin $property] $corner \
        [arrival_at_port $clock $property]]
    }
  }
  unset_timing_derate
  foreach clock {clk hclk} {
    set sinks {registers {} macros {} gates {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set kind [expr {[string match fakeram* $cell] ? "macros" : [string match ICG* $cell] ? "gates" : "registers"}]
      dict lappend sinks $kind $pin
    }
    set early_port [arrival_at_port $clock arrival_min_rise]
    set late_port [arrival_at_port $clock arrival_max_rise]
    dict for {kind pins} $sinks {
      if {![llength $pins]} {
        continue
      }
      set early [lmap pin $pins { expr {[get_property $pin arrival_min_rise] - $early_port} }]
      set late [lmap pin $pins { expr {[get_property $pin arrival_max_rise] - $late_port} }]
      set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
      puts $output [format "tree %s %s %d %.3f %.3f %.3f" $clock $kind [llength $pins] \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    }
  }
} else {
  foreach clock {clk hclk} {
    puts $output [format "model_pin %s %.3f" $clock [get_property [get_pins u_block/$clock] slew_max_rise]]
  }
}
close $output
puts "port_timing: $design at $corner written to $out"
