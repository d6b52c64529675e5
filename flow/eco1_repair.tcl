source flow/setup.tcl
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

    # legal places for the new and resized cells, every other cell locked where it stands
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match eco1_* [$inst getName]] || ![dict exists $names_before [$inst getName]]} {
            if {![dict exists $names_before [$inst getName]]} {
                lappend added [$inst getName]
            }
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    unset_dont_touch [get_cells $old_cells]

    set after [net_shapes $block]
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    puts "eco1_repair: [llength $added] cells added, [llength $rerouted] nets routed again"
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc build/eco1/repair_drc.rpt \
        -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement -verbose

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
