# Jilin-IRX speed grade 1G25 constraints, times in ps and capacitances in fF

# Compute period
# The period is that of the level being built, and the flow and sign-off both give it.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "jilin_irx_1g25.sdc: CLK_PERIOD_PS is not set"
}
set compute_period $::env(CLK_PERIOD_PS)

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "jilin_irx_1g25.sdc: unknown mode $mode"
}
if {$mode eq "func"} {
  set clk_period $compute_period
  set hclk_period 3000
  set test_value 0
} else {
  set clk_period 10000
  set hclk_period 10000
  set test_value 1
}

# Compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# scan_en selects the scan input of every flop and opens every clock gate, so it is
# held at 0 in func and at 1 in shift.
set_case_analysis $test_value [get_ports scan_en]
# scan_mode forces the chip enables of the ten SRAMs low, so it is held at 0 in func
# and at 1 in shift, where the macros are idle.
set_case_analysis $test_value [get_ports scan_mode]

# Port groups
set sample_inputs [get_ports {afe_valid afe_first afe_short afe_data0[*] afe_data1[*]}]
set bin_inputs [get_ports bin_ready]
set bin_outputs [get_ports {bin_valid bin_data[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_inputs [get_ports {scan_in[7]}]
set hclk_scan_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $bin_outputs
set_load 5 $ahb_outputs
set_load 5 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only (0.7 V, 25 C), so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Samples from the AFE controller
set_input_delay {*}$clk_outside -max 330 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs

# Compute reset
# rst_n is registered once beside its pin. The reset controller keeps the 470 ps that
# release 1.0 gave it, since its own register and the route across the chip do not get
# faster with our clock.
set_input_delay {*}$clk_outside -max 470 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# Bins to the demapper
set_input_delay {*}$clk_outside -max 425 $bin_inputs
set_input_delay {*}$clk_outside -min 0 $bin_inputs
set_output_delay {*}$clk_outside -max 425 $bin_outputs
set_output_delay {*}$clk_outside -min 0 $bin_outputs

# AHB-Lite and fabric reset
set_input_delay {*}$hclk_outside -max 1500 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1500 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on hclk. The tester gets 30% of the period
# on each side. In func the clk chains keep the 282.3 ps that the tester had at 941 ps,
# since its delays do not shrink with our clock.
set clk_scan_delay [expr {$mode eq "func" ? 282.3 : 0.3 * $clk_period}]
set_input_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] $hclk_scan_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_outputs

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or data held
# stable by the register bridge handshake, so its setup is bounded by one compute
# period and its hold is not checked.
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold across an asynchronous crossing has no meaning, since the capture edge is free.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for crossings from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
