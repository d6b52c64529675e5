source flow/setup.tcl

# the spare flops join the chains where the spare stage has run
set stitch_from global_place
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
    set stitch_from spares
}
load_design $stitch_from

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set band_height 8.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock domain: the port reached back through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan stitch: no clock port behind [[$iterm getInst] getName]"
}

# flops that reach this D pin within a few gates
proc source_flops {inst} {
    set found {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[string match SDF* [$master getName]]} {
                lappend found $source
            } elseif {![$master isBlock] && ![$master isSequential]} {
                foreach iterm [$source getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain, in a serpentine over horizontal bands
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($band_height * $dbu)}]
set flops {clk {} ring_clk {}}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $domain]} {
        error "scan stitch: [$inst getName] is clocked by $domain"
    }
    dict set domains $inst $domain
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $domain [list $row $key $inst [[[$inst findITerm CLK] getNet] getName] $x $y]
}

# first stages of synchronizers, and other flops that take data from the other clock
set crossing_flops {}
dict for {inst domain} $domains {
    foreach source [source_flops $inst] {
        if {[dict get $domains $source] ne $domain} {
            lappend crossing_flops $inst
            break
        }
    }
}
# the flops of one clock gate follow one another, because a scan path between two branches of
# the tree sees their skew and needs hold cells; branches are taken in the order of their centres
foreach domain {clk ring_clk} {
    set branches {}
    foreach entry [dict get $flops $domain] {
        dict lappend branches [lindex $entry 3] $entry
    }
    set order {}
    dict for {net members} $branches {
        set x [expr {round([tcl::mathop::+ {*}[lmap entry $members {lindex $entry 4}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap entry $members {lindex $entry 5}]] / double([llength $members]))}]
        set row [expr {$y / $band}]
        lappend order [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set ordered {}
    foreach branch [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
        set members [lsort -integer -index 0 [lsort -integer -index 1 [lindex $branch 2]]]
        lappend ordered {*}[lmap entry $members {lindex $entry 2}]
    }
    dict set flops $domain $ordered
}

# every chain starts on clk flops and ends on ring_clk flops, so scan_out is timed on ring_clk
set clk_flops [dict get $flops clk]
set ring_flops [dict get $flops ring_clk]
set total [expr {[llength $clk_flops] + [llength $ring_flops]}]
if {[llength $ring_flops] < $chain_count || [llength $clk_flops] < $chain_count} {
    error "scan stitch: too few flops in a domain for $chain_count chains"
}
set clk_start 0
set ring_start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set ring_length [expr {[llength $ring_flops] * ($chain + 1) / $chain_count - [llength $ring_flops] * $chain / $chain_count}]
    set clk_length [expr {$length - $ring_length}]
    set clk_part [lrange $clk_flops $clk_start [expr {$clk_start + $clk_length - 1}]]
    set ring_part [lrange $ring_flops $ring_start [expr {$ring_start + $ring_length - 1}]]
    incr clk_start $clk_length
    incr ring_start $ring_length

    # a synchronizer's first stage never drives scan_out
    set last [expr {[llength $ring_part] - 1}]
    for {set spot $last} {$spot >= 0 && [lindex $ring_part $spot] in $crossing_flops} {incr spot -1} {}
    if {$spot < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages in ring_clk"
    }
    set ring_part [list {*}[lreplace $ring_part $spot $spot] [lindex $ring_part $spot]]
    lappend chains [list $clk_part $ring_part]
}
if {$clk_start != [llength $clk_flops] || $ring_start != [llength $ring_flops]} {
    error "scan stitch: flops left over"
}

# stitch QN to SI, with a lockup latch where the chain passes from clk to ring_clk. The latch
# shares the clock of the last clk flop and is open while it is low, so the first ring_clk flop
# takes the value from before the edge whatever the skew between the two trees.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach parts $chains {
    lassign $parts clk_part ring_part
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $clk_part 0] findITerm SI] connect $scan_in

    set previous [lindex $clk_part 0]
    foreach flop [lrange $clk_part 1 end] {
        [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
        set previous $flop
    }

    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
    [$latch findITerm D] connect [[$previous findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set latch_out [odb::dbNet_create $block scan_lockup_$chain]
    [$latch findITerm Q] connect $latch_out
    $latch setLocation {*}[$previous getLocation]
    $latch setPlacementStatus PLACED

    set previous $latch
    set pin Q
    foreach flop $ring_part {
        [$flop findITerm SI] connect [[$previous findITerm $pin] getNet]
        set previous $flop
        set pin QN
    }

    # scan_out was tied low in the RTL, perhaps through port buffers; a buffer now drives it from the last flop
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set net $scan_out
    while {[set driver [driver_of $net]] ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$cell getName] ($master)"
        }
        set input [expr {[string match BUF* $master] ? [[$cell findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $cell
        if {$net ne $scan_out} {
            odb::dbNet_destroy $net
        }
        if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]]} {
            break
        }
        set net $input
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
    [$buffer findITerm Y] connect $scan_out
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    incr chain
}

# scan enable tree: loads split in halves by location until a buffer can drive each group
proc partition {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [partition [lrange $sorted 0 [expr {$half - 1}]] $limit] [partition [lrange $sorted $half end] $limit]
}

proc buffer_groups {loads limit master prefix} {
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach members [partition $loads $limit] {
        set net [odb::dbNet_create $block ${prefix}_$index]
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set sum_x 0
        set sum_y 0
        foreach load $members {
            lassign $load iterm x y
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# the scan enable reaches the clock gates, perhaps through buffers that placement added, and
# every scan flop; those buffers give way to a tree built by location
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
        } else {
            lappend loads [list $iterm {*}[center $inst]]
        }
    }
    if {$net ne $scan_enable} {
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SE]
        if {[$pin getNet] eq "NULL"} {
            lappend loads [list $pin {*}[center $inst]]
        }
    }
}
set leaves [buffer_groups $loads 40 [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_leaf]
set trunks [buffer_groups $leaves 16 [$db findMaster BUFx8_ASAP7_75t_L] scan_enable_trunk]
foreach trunk $trunks {
    [lindex $trunk 0] connect $scan_enable
}

# repairs would rebuild the tree as they see fit
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets scan_enable_*]
global_connect

puts "scan stitch: $total flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}], [llength $ring_flops] on ring_clk, [llength $crossing_flops] flops behind a crossing, scan enable to [llength $loads] pins by [llength $leaves] and [llength $trunks] buffers"

save_stage stitch
