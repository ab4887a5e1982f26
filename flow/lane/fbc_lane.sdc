# times in ps, capacitances in fF

# clk
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Sign-off holds scan_en low, as the functional mode defines it. The flow
# leaves it free, so that hold repair also covers the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drivers and loads
# The timing views are written without the driver, because the top level
# times the real driver of every lane pin itself.
if {![info exists ::env(LANE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every port budget counts from the mean clock arrival at the lane's registers
# and leaves 390 ps (35%) of the period to the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 390

# tile input from the dealer
set tile_inputs [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$outside -max $port_budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $port_budget [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# burst output to the write master
set burst_outputs [get_ports {burst_ready out_valid out_last out_data[*]}]
set_input_delay {*}$outside -max $port_budget [get_ports burst_pull]
set_input_delay {*}$outside -min 0 [get_ports burst_pull]
set_output_delay {*}$outside -max $port_budget $burst_outputs
set_output_delay {*}$outside -min 0 $burst_outputs

# reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
