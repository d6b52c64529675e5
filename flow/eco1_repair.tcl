source flow/setup.tcl
source flow/eco_common.tcl
load_design eco1/cone
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

proc worst_slacks {} {
    set slacks {}
    foreach corner {ss ff} {
        lappend slacks [worst_slack -max -corner $corner]
        lappend slacks [worst_slack -min -corner $corner]
    }
    return $slacks
}

proc report_modes {label} {
    set func [worst_slacks]
    use_shift_constraints
    set shift [worst_slacks]
    use_functional_constraints
    foreach mode {func shift} {
        lassign [set $mode] ss_setup ss_hold ff_setup ff_hold
        puts [format "eco1_repair: %s %s setup %.1f / %.1f ps, hold %.1f / %.1f ps (ss / ff)" \
            $mode $label $ss_setup $ff_setup $ss_hold $ff_hold]
    }
    return [concat $func $shift]
}

# timing of the changed layout on its extracted wires; a repair runs only for a negative slack
extract_for_timing build/eco1/repair_before.spef
set slacks [report_modes "before"]
set worst [tcl::mathfunc::min {*}$slacks]
set rerouted {}
set added {}
if {$worst < 0} {
    # only the new cells may change
    set old_cells {}
    foreach inst [$block getInsts] {
        if {![string match eco1_* [$inst getName]]} {
            lappend old_cells [$inst getName]
        }
    }
    set_dont_touch [get_cells $old_cells]
    set before [net_shapes $block]
    set names_before {}
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }

    global_route -start_incremental
    remove_fillers
    repair_design
    # sizing only, since a buffer or a copied gate would put new nets beside the cone
    repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning
    repair_hold
    use_shift_constraints
    repair_hold
    use_functional_constraints

    # legal places for the new and resized cells
    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $names_before $name]} {
            lappend added $name
            lappend movable $name
        } elseif {[string match eco1_* $name]} {
            lappend movable $name
        }
    }
    place_only $movable
    unset_dont_touch [get_cells $old_cells]

    set rerouted [unroute_changed $block $before]
    puts "eco1_repair: [llength $added] cells added, [llength $rerouted] nets routed again"
    route_changed build/eco1/repair_drc.rpt

    extract_for_timing build/eco1/repair_after.spef
    report_modes "after"
    drt::check_drc -output_file build/eco1/repair_check_drc.rpt
} else {
    puts "eco1_repair: no negative slack, no repair"
}

set figures [open build/eco1/repair_figures.tcl w]
puts $figures "set repair_cells_added [list $added]"
puts $figures "set repair_nets_rerouted [list $rerouted]"
close $figures
save_stage eco1/repair
