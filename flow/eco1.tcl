source flow/setup.tcl
source flow/eco_common.tcl
load_design final
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

proc report_slack {label} {
    puts [format "eco1: %s setup %.1f ps, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc report_modes {label} {
    report_slack "func $label"
    use_shift_constraints
    report_slack "shift $label"
    use_functional_constraints
}

proc find_iterm {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco1: no pin $inst_name/$pin_name"
    }
    return $iterm
}

# edit commands of the generated cone script
proc eco_disconnect {inst_name pin_name} {
    [find_iterm $inst_name $pin_name] disconnect
}

proc eco_remove_cell {inst_name} {
    global removed_cells
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $inst_name to remove"
    }
    lappend removed_cells $inst_name
    odb::dbInst_destroy $inst
}

proc eco_add_net {net_name} {
    odb::dbNet_create [ord::get_db_block] $net_name
}

proc eco_add_cell {inst_name master_name} {
    global added_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    lappend added_cells $inst_name
    odb::dbInst_create [ord::get_db_block] $master $inst_name
}

proc eco_connect {net_name inst_name pin_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "eco1: no net $net_name"
    }
    [find_iterm $inst_name $pin_name] connect $net
}

# a leaf is the net on a register's output or on an input port of the routed layout
proc eco_connect_leaf {kind where inst_name pin_name} {
    set block [ord::get_db_block]
    if {$kind eq "pin"} {
        set net [[find_iterm {*}[split $where /]] getNet]
    } elseif {$kind eq "port"} {
        set bterm [$block findBTerm $where]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        error "eco1: leaf of kind $kind is not handled"
    }
    if {$net eq "NULL"} {
        error "eco1: leaf $where has no net"
    }
    [find_iterm $inst_name $pin_name] connect $net
}

# slack of the signed-off layout, on its own parasitics
read_spef build/final.spef
report_modes "before"

set before [net_shapes $block]
set cells_before [llength [$block getInsts]]
set removed_cells {}
set added_cells {}

# the cone edits, with the filler cells out of the rows while the new cells are placed
global_route -start_incremental
remove_fillers
source build/eco1/cone.tcl

# nets left without pins by the removed cells
set dead_nets 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco1: [llength $removed_cells] cells removed, [llength $added_cells] cells added, $dead_nets nets without pins removed"

# each new cell starts at the mean place of the placed cells it connects to, repeated so that
# cells inside the cone follow their neighbours
set new_cells {}
foreach name $added_cells {
    lappend new_cells [$block findInst $name]
}
set unplaced $new_cells
for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                set box [$neighbour getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            if {[$inst getPlacementStatus] eq "NONE"} {
                $inst setPlacementStatus PLACED
            }
            incr moved
        }
    }
    if {$moved == [llength $new_cells] && $pass >= 5} {
        break
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
}

# legal places for the new cells only
place_only $added_cells

# wires of every net whose pins were added, removed or moved are routed again
set rerouted [unroute_changed $block $before]
puts "eco1: [llength $rerouted] nets routed again"
route_changed build/eco1/cone_drc.rpt

# timing on the extracted wires after the change
extract_for_timing build/eco1/cone.spef
report_modes "after"
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -format end -digits 1 -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
drt::check_drc -output_file build/eco1/cone_check_drc.rpt

set figures [open build/eco1/cone_figures.tcl w]
puts $figures "set cells_removed [list $removed_cells]"
puts $figures "set cells_added [list $added_cells]"
puts $figures "set nets_rerouted [list $rerouted]"
close $figures

save_stage eco1/cone
