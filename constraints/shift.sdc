# clocks from the tester, timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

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

# ports on clk
set clk_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast rst_n m_axis_tready scan_en scan_in[*]}]
set_input_delay {*}$pixel_clock -max 4000 $clk_inputs
set_input_delay {*}$pixel_clock -min 0 $clk_inputs
set clk_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast s_axis_tready}]
set_output_delay {*}$pixel_clock -max 4000 $clk_outputs
set_output_delay {*}$pixel_clock -min 0 $clk_outputs

# ports on ring_clk, with the scan outputs, since every chain ends on a ring_clk flop
set ring_inputs [get_ports {ring_rst_n ring_node_id[*] ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# every chain runs from clk flops to ring_clk flops, and while scan_en is high every flop takes
# its scan input, so no path from ring_clk to clk is used in shift; those paths are the commit
# request synchronizer and the staging bus, which functional mode leaves out of hold too
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
