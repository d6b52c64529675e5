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

# routed timing at SS and FF, before the repair of the eco stage
extract_for_timing build/route.spef
report_clock_latency -corner ss -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
drt::check_drc -output_file build/logs/route_check_drc.rpt

save_stage route
