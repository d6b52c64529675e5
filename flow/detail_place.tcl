source flow/setup.tcl
load_design stitch
load_constraints

# every endpoint is constrained once the chains are stitched
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
}
if {$gaps ne ""} {
    error "detail place: constraints have gaps\n$gaps"
}

# a buffer at every data port, so that no port meets logic directly
buffer_ports -inputs -outputs

# repair at placement, clocks still ideal
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [setup_margin 10]
if {[llength $swap_vt_list]} {
    swap_vt placement 10
}
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing at SS after placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_verilog build/placed.v
save_stage placed
