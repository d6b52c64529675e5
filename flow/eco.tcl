source flow/setup.tcl
load_design route
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

proc report_slack {label} {
    puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# cells, pins and places of each signal net, to find the nets that the repair touches
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# timing on the extracted wires before the repair
extract_for_timing build/eco_before.spef
report_slack "func before"
use_shift_constraints
report_slack "shift before"
use_functional_constraints
set before [net_shapes $block]
set cells_before [llength [$block getInsts]]

# repair on the extracted wires, functional and then shift hold
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold
use_shift_constraints
repair_hold
use_functional_constraints
detailed_placement
check_placement -verbose

# wires of every net whose pins were added, removed or moved are routed again
set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts [format "eco: %d cells added, %d nets routed again" \
    [expr {[llength [$block getInsts]] - $cells_before}] $touched]
global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc build/logs/eco_drc.rpt \
    -verbose 1

# fill every gap in the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# timing on the extracted wires after the repair
extract_for_timing build/eco_after.spef
report_slack "func after"
report_clock_latency -corner ss -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
use_shift_constraints
report_slack "shift after"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
use_functional_constraints
drt::check_drc -output_file build/logs/eco_check_drc.rpt

save_stage eco
