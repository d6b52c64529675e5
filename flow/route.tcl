source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# global route
global_route -congestion_report_file build/logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# antennas
repair_antennas
check_antennas

# detailed route, signals on M2 to M7; M8 and M9 carry only the supply. M1 is left to the
# cells' pins, because router wire on M1 beside a cell's contact broke V0.M1.AUX.3, a rule
# that the technology LEF does not state
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc build/logs/route_drc.rpt \
    -verbose 1

# repair on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -setup_margin 5 -hold_margin 10

# fill every gap in the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# routed timing at SS and FF
extract_parasitics -for_timing
report_clock_latency -corner ss -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
drt::check_drc -output_file build/logs/route_check_drc.rpt

save_stage route
