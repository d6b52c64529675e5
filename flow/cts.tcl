source flow/setup.tcl
load_design placed
load_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the root net while the tree is built, because the builder would give
# them a macro tree of their own, clocked well ahead of the flops
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend srams $inst $iterm
        $iterm disconnect
    }
}

# register trees of clk and ring_clk, LVT buffers
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -apply_ndr root_only \
    {*}$cts_options

set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# mean of the early and late rising arrival at SS
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# ungated nets of the clk tree, with the arrival at their driver
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets $output
            lappend taps [list $output $inst [arrival [get_pins [$inst getName]/Y] clk]]
        }
    }
}

# the tap whose arrival plus the delay of the SRAM's own buffer best meets the target,
# with a small price on distance
proc best_tap {taps x y target hop} {
    set best {}
    foreach tap $taps {
        lassign $tap net inst time
        lassign [$inst getLocation] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set cost [expr {abs($time + $hop - $target) + 0.1 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $time]
        }
    }
    lrange $best 1 2
}

# each SRAM gets a buffer beside its clock pins, in the pin channel, driven from the ungated
# tree net that brings its pins closest to the mean arrival of the flops; the first guess of
# the buffer's delay is corrected by what the timer reads, for up to five rounds
set target [mean_clock_arrival clk ss]
set sram_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
dict for {sram pins} $srams {
    set name clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set pin_box [[lindex $pins 0] getBBox]
    set sram_box [$sram getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax])} {
        set x [expr {$pin_x - 3 * $dbu}]
    } else {
        set x [expr {$pin_x + 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set probe [get_pins [$sram getName]/[[[lindex $pins 0] getMTerm] getName]]
    set input [$buffer findITerm A]
    set hop 60.0
    set tried {}
    set best {}
    for {set round 0} {$round < 5} {incr round} {
        lassign [best_tap $taps $x $y $target $hop] net time
        if {$net in $tried} {
            break
        }
        lappend tried $net
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set time_at_pin [arrival $probe clk]
        set hop [expr {$time_at_pin - $time}]
        set error [expr {abs($time_at_pin - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $time_at_pin]
        }
        if {$error < 10.0} {
            break
        }
    }
    lassign $best error net time_at_pin
    $input disconnect
    $input connect $net
    puts [format "cts: %s hangs on %s, %.1f ps against a mean of %.1f ps" [$sram getName] [$net getName] $time_at_pin $target]
}

# ring_clk is delayed at its root to the arrival of clk, because shift mode times the two
# trees together and the staging copy feeds the active copy across them
set ring_target [mean_clock_arrival clk ss]
for {set stage 0} {$stage < 8} {incr stage} {
    set gap [expr {$ring_target - [mean_clock_arrival ring_clk ss]}]
    if {$gap < 12.0} {
        break
    }
    set buffer [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ring_clk \
        -buffer_name ring_clk_delay_$stage -net_name ring_clk_delayed_$stage]]
    estimate_parasitics -placement

    # a buffer that takes ring_clk past clk comes out again, since the later of the two trees is the
    # block's clock latency
    if {[mean_clock_arrival ring_clk ss] > $ring_target} {
        if {[llength [get_cells -quiet $buffer]] != 1} {
            error "cts: the delay buffer $buffer is not in the design"
        }
        remove_buffers [list $buffer]
        estimate_parasitics -placement
        break
    }
}
puts [format "cts: ring_clk mean %.1f ps after %d delay buffers, clk mean %.1f ps" \
    [mean_clock_arrival ring_clk ss] $stage [mean_clock_arrival clk ss]]

detailed_placement
global_connect
set_dont_touch [get_cells {clock_u_*_buffer ring_clk_delay_*}]

# port budgets follow the tree
load_constraints
estimate_parasitics -placement
report_clock_latency -corner ss -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# functional repair at SS and FF together
repair_design
repair_timing -setup -setup_margin [setup_margin 10]
if {[llength $swap_vt_list]} {
    swap_vt cts 10
}
repair_hold
detailed_placement

# shift repair: the functional clocks go, and with them their exceptions
use_shift_constraints
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_hold
detailed_placement
check_placement -verbose

# back to functional constraints for the reports
use_functional_constraints
estimate_parasitics -placement
report_clock_latency -corner ss -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
