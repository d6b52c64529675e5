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

# the root buffer of clk takes the cell CLOCK_ROOT_CELL, where it is set: a step of a few ps, where a
# trunk buffer adds 8 ps or more
if {[info exists ::env(CLOCK_ROOT_CELL)] && $::env(CLOCK_ROOT_CELL) ne ""} {
    set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
    replace_cell [$root getName] $::env(CLOCK_ROOT_CELL)_ASAP7_75t_L
    set_dont_touch [get_cells [$root getName]]
    puts [format "eco: clk root %s is %s, mean %.1f ps" [$root getName] $::env(CLOCK_ROOT_CELL) [mean_clock_arrival clk ss]]
}

# a common trunk between the clk pin and the root of the tree, where a tree target is set: every
# register shares it, so it moves the mean arrival without adding to the unshared clock paths. It is
# measured on the extracted wires, and its buffers stand at the root buffer, so the new wires are short,
# or at the clk pin.
if {[info exists ::env(CLOCK_TRUNK_TARGET_PS)] && $::env(CLOCK_TRUNK_TARGET_PS) ne ""} {
    set trunk_target $::env(CLOCK_TRUNK_TARGET_PS)
    set clock_net [[$block findBTerm clk] getNet]
    set root [[lindex [$clock_net getITerms] 0] getInst]
    lassign [$root getLocation] root_x root_y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

    # at the pin, a buffer also takes the wire down to the root off the port's weak driver, so it adds
    # less than the 13 to 14 ps that one at the root adds
    if {[info exists ::env(CLOCK_TRUNK_AT)] && $::env(CLOCK_TRUNK_AT) eq "pin"} {
        set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
        set core_top [[$block getCoreArea] yMax]
        set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {($core_top - 2 * 270) / double($dbu)}]]
    }

    # a buffer is added while the mean stays short of the target, each of the size that brings the
    # mean nearest to it, and none once the nearest of them would leave the mean further off
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
    for {set stage 0} {$stage < 8} {incr stage} {
        set mean [mean_clock_arrival clk ss]
        puts [format "eco: clk mean %.1f ps with %d trunk buffers" $mean $stage]
        if {$mean >= $trunk_target} {
            break
        }
        set buffer [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$clock_net getName] \
            -location $location -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]]
        if {[llength [get_cells -quiet $buffer]] != 1} {
            error "eco: the trunk buffer $buffer is not in the design"
        }
        set best {}
        foreach size $sizes {
            replace_cell $buffer ${size}_ASAP7_75t_L
            set error [expr {abs([mean_clock_arrival clk ss] - $trunk_target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $size]
            }
        }
        if {[lindex $best 0] >= abs($trunk_target - $mean)} {
            remove_buffers [list $buffer]
            break
        }
        replace_cell $buffer [lindex $best 1]_ASAP7_75t_L
    }
    if {$stage} {
        set_dont_touch [get_cells clk_trunk_*]
    }
    puts [format "eco: clk mean %.1f ps after %d trunk buffers, against %.1f ps" [mean_clock_arrival clk ss] $stage $trunk_target]
}

repair_design
repair_timing -setup -setup_margin [setup_margin 5]
if {[llength $swap_vt_list]} {
    swap_vt routed 5
}

# the hold slack of each data port no less than an earlier release's, where its figures are given, so
# that a parent built for that release keeps its hold margins. While the hold repair runs, a port less than
# 4 ps above it takes a minimum delay that lowers its slack by its reference less 2 ps, so that the repair's
# margin of 6 ps leaves it 4 ps above the reference. The routing after the repair moved an output's hold by up
# to 2.4 ps (run r24). A negative minimum delay lowers the slack at inputs and outputs alike.
if {[info exists ::env(PORT_HOLD_FROM)] && $::env(PORT_HOLD_FROM) ne ""} {
    set handle [open $::env(PORT_HOLD_FROM)]
    set moved 0
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name reference
        set port [get_ports -quiet $name]
        if {[llength $port] != 1 || ![string is double -strict $reference]} {
            error "eco: cannot read the port hold line '$line'"
        }
        set slack [get_property $port slack_min]
        if {$slack >= $reference + 4.0} {
            continue
        }
        set shift [expr {max(0.0, $reference - 2.0)}]
        set clock [expr {[string match ring_* $name] ? $ring_clock : $pixel_clock}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$clock -min [expr {-$shift}] $port
        } else {
            set_output_delay {*}$clock -min [expr {-$shift}] $port
        }
        puts [format "eco: port %s hold %.1f ps against %.1f ps, minimum delay moved by %.1f ps" $name $slack $reference $shift]
        incr moved
    }
    close $handle
    puts "eco: $moved ports held to the earlier release's hold slack"
}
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
filler_placement $filler_masters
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
