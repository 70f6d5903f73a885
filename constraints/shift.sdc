# Scan shift mode
# Times in ps, capacitances in fF.

# Shift clocks, both pins at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Limit the slew on the clock paths to the 60 ps clock pin target at TT, scaled by the smallest ratio of SS
# to TT output slew of the clock buffers, 1.24 (doc/floorplan.rst, Clock tree)
set_max_transition 74 -clock_path [get_clocks {clk axi_clk}]

# Hold the scan enable high, so that every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation; the memories have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port budgets, 40% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set budget [expr {0.4 * 10000}]

# Core ports and chains 0 to 6
set core_inputs [get_ports {rx_* ref_* hop_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite ports and chain 7
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {scan_in[7]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$axi_outside -max $budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
set_input_delay {*}$core_outside -max $budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max $budget [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# rst_n changes at any time and enters only the core reset synchronizer. Bound its path to the first stage by one
# shift period in place of the edge check, and drop the hold check, which means nothing for an asynchronous pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n changes at any time and enters only the AXI reset synchronizer. Bound it the same way and drop its
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
