# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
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
# every scan flop takes its scan input in shift mode
set_case_analysis 1 [get_ports scan_en]
# scan mode bypasses the reset synchronizers, so the tester holds the resets
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# scan chains
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en scan_mode}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$clk_outside -max 2000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$pclk_outside -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[9]}]

# pixel stream
set stream_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$clk_outside -max 500 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# burst output
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max 610 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 610 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# configuration
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 2000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# resets
# rst_n reaches every clk flop through the bypass and is held by the tester during shift, so one clk period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# a reset held by the tester has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# presetn reaches every pclk flop through the bypass and is held by the tester during shift, so one pclk period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# a reset held by the tester has no hold requirement
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# the functional crossings keep their functional bound in shift, since each chain stays in its own clock
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the functional crossings keep their functional bound in shift, since each chain stays in its own clock
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
