# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# pixel input (west) and control inputs on clk
set clk_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast rst_n m_axis_tready}]
set_input_delay {*}$pixel_clock -max 380 $clk_inputs
set_input_delay {*}$pixel_clock -min 0 $clk_inputs

# pixel output (east) and input handshake
set clk_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast s_axis_tready}]
set_output_delay {*}$pixel_clock -max 420 $clk_outputs
set_output_delay {*}$pixel_clock -min 0 $clk_outputs

# register ring
set ring_inputs [get_ports {ring_rst_n ring_node_id[*] ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports, where every chain starts on clk flops and ends on ring_clk flops
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$pixel_clock -max 380 $scan_inputs
set_input_delay {*}$pixel_clock -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$ring_clock -max 4000 $scan_outputs
set_output_delay {*}$ring_clock -min 0 $scan_outputs

# the commit acknowledge enters a two-flop synchronizer in ring_clk, and the scan lockup
# latches feed the ring_clk flops of the chains, so clk to ring_clk is bounded to one clk period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold across the asynchronous boundary is covered by the synchronizer, not by timing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# the commit request enters a two-flop synchronizer in clk, and the staging copy is held
# still while the request is high, so ring_clk to clk is bounded to one clk period
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold across the asynchronous boundary is covered by the synchronizer and the held staging bus
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
