# Test top constraints of the speed grade 1G25, times in ps and capacitances in fF
# As tests/cases/timing_model_top/jilin_irx_top.sdc, with the budgets of
# constraints/jilin_irx_1g25.sdc. The check passes the block's reference arrival in as
# reference_arrival(CLOCK,late) and reference_arrival(CLOCK,early).
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "jilin_irx_top.sdc: CLK_PERIOD_PS is not set"
}
set compute_period $::env(CLK_PERIOD_PS)
foreach clock {clk hclk} {
  foreach side {late early} {
    if {![info exists reference_arrival($clock,$side)]} {
      error "jilin_irx_top.sdc: no reference_arrival($clock,$side)"
    }
  }
}

# Clocks
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name hclk -period 3000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
set_propagated_clock [get_clocks {clk hclk}]

# Test controls
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {bin_valid bin_data[*]}]
set_load 5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 5 [get_ports {scan_out[*]}]

# On-chip variation
# The model's delay arcs are nominal and take the chip's derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A budget of the outside logic, moved to the clock pin of the block
proc input_budget {clock budget ports} {
  global reference_arrival
  set_input_delay -clock $clock -max [expr {$budget + $reference_arrival($clock,late)}] $ports
  set_input_delay -clock $clock -min $reference_arrival($clock,early) $ports
}
proc output_budget {clock budget ports} {
  global reference_arrival
  set_output_delay -clock $clock -max [expr {$budget - $reference_arrival($clock,late)}] $ports
  set_output_delay -clock $clock -min [expr {-$reference_arrival($clock,early)}] $ports
}

# Samples
input_budget clk 330 [get_ports {afe_valid afe_first afe_short afe_data0[*] afe_data1[*]}]

# Compute reset
input_budget clk 470 [get_ports rst_n]

# Bins
input_budget clk 425 [get_ports bin_ready]
output_budget clk 425 [get_ports {bin_valid bin_data[*]}]

# AHB-Lite and fabric reset
input_budget hclk 1500 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
output_budget hclk 1500 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Scan chains
# The clk chains keep the tester's 282.3 ps in func, as in the block.
input_budget clk 282.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
output_budget clk 282.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
input_budget hclk 900 [get_ports {scan_in[7]}]
output_budget hclk 900 [get_ports {scan_out[7]}]

# Crossings between clk and hclk, as in the block
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
