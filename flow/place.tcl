source flow/setup.tcl
load_design scan
load_constraints

# gaps in the constraints stop the flow; scan inputs stay open until the chains are stitched
with_output_to_variable gaps {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
}
if {$gaps ne ""} {
    error "place: constraints have gaps\n$gaps"
}

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global_place
