# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sensor's figures hold at every corner, so its three views are one typical view and take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_cells u_sensor]
set_timing_derate -late 1.10 -cell_delay [get_cells u_sensor]

# test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # no scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # the reset synchronizers are in the path in functional mode
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # the flow leaves the scan controls free so that shift paths get hold repair, and bounds them by one 10 ns shift period because they change only between shift and capture
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
  # static controls have no hold requirement against either clock
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# drivers and loads
# The timing model is written without the driver, because write_timing_model
# counts the clock port's driver into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Hold allowances of the flow, which sign-off does not take.
# With both corners loaded the flow counts every input budget from one
# reference register, the one nearest the mean at both corners, while
# sign-off takes the register nearest the mean at each corner alone. Run 012
# repaired input paths to 8 ps in the flow and missed them by 6.5 ps at FF in
# sign-off, so the flow times inputs 20 ps earlier for hold.
# The lanes' timing views carry no on-chip variation inside the lane, and
# flat timing read the hold at a lane input 12 ps worse than the top did
# with the view (run 012 with the lane of run 005, u_lane_1/in_data[2]), so
# the flow checks hold at the lanes' clock pins with 20 ps more uncertainty.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set input_min 0
} else {
  set input_min -20
  set_clock_uncertainty -hold 30 [get_pins u_lane_*/clk]
}

# pixel stream
set stream_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$clk_outside -max 500 $stream_inputs
set_input_delay {*}$clk_outside -min $input_min $stream_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# burst output
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max 610 $axi_inputs
set_input_delay {*}$clk_outside -min $input_min $axi_inputs
set_output_delay {*}$clk_outside -max 610 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# configuration
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 2000 $apb_inputs
set_input_delay {*}$pclk_outside -min $input_min $apb_inputs
set_output_delay {*}$pclk_outside -max 2000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan chains
# chain ports are idle in functional mode and carry no timing to the core clock, so one clk period bounds them
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # idle chain inputs have no hold requirement
  set_false_path -hold -from [get_ports scan_in*]
} else {
  # The flow repairs hold from the chain inputs as shift mode times them,
  # since run 010 missed it by 11 ps into the first flop of chain 9.
  set_input_delay {*}$clk_outside -min $input_min [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
  set_input_delay {*}$pclk_outside -min $input_min [get_ports {scan_in[9]}]
}
# idle chain outputs are read only in shift, so one clk period bounds them
set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]
# idle chain outputs have no hold requirement
set_false_path -hold -to [get_ports scan_out*]

# resets
# rst_n is asserted asynchronously and released through its synchronizer, so one clk period bounds it
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous reset has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through its synchronizer, so one pclk period bounds it
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# an asynchronous reset has no hold requirement
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# every path from clk to pclk ends in a synchronizer or a Gray count, and one clk period keeps the bits of a count within one pclk sample
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# every path from pclk to clk ends in a synchronizer or the held configuration word, and one clk period keeps the word stable before its synchronized request arrives
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
