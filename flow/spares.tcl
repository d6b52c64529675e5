source flow/setup.tcl
load_design global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mix of one cluster
set mix {}
set tie_master ""
set tie_count 0
set file [open $::env(SPARE_MIX)]
foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    lassign $line kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        error "spares: bad line in $::env(SPARE_MIX): $line"
    }
    if {$kind eq "tie"} {
        set tie_master $master
        set tie_count $count
    } else {
        lappend mix $kind $master $count
    }
}
close $file
if {$tie_master eq "" || ![llength $mix]} {
    error "spares: $::env(SPARE_MIX) names no tie cell or no spare"
}

# keep-outs: each SRAM with the halo that the tap cells keep, and the channels between them
set side_halo 1.62
set halo 1.08
set keepouts {}
set band_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set top [expr {double([$box yMax]) / $dbu + $halo}]
        lappend keepouts [list [expr {double([$box xMin]) / $dbu - $side_halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
            [expr {double([$box xMax]) / $dbu + $side_halo}] $top]
        set band_top [expr {max($band_top, $top)}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

source flow/spare_grid.tcl
lassign [spare_points [list $core_x0 $core_y0 $core_x1 $core_y1] $keepouts $band_top $::env(SPARE_RADIUS_UM)] grid_points points

# cells of one cluster in three rows about its point, ties first
set members {}
for {set index 0} {$index < $tie_count} {incr index} {
    lappend members tie $index $tie_master
}
foreach {kind master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend members $kind $index $master
    }
}
set total_width 0
foreach {kind index master} $members {
    incr total_width [$master getWidth]
}
set row_height [[lindex $members 2] getHeight]
set clk_net [[$block findBTerm clk] getNet]

set cluster 0
set spare_count 0
set spare_area 0.0
set spares {}
foreach point $points {
    lassign $point x y
    set name [format "spare_c%03d" $cluster]
    set ties {}
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend ties [odb::dbNet_create $block ${name}_tie_$index]
    }

    set row 0
    set filled 0
    set tie_turn 0
    foreach {kind index master} $members {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        set left [expr {round($x * $dbu - $total_width / 6.0) + $filled}]
        set bottom [expr {round($y * $dbu) + ($row - 1) * $row_height}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        odb::dbIntProperty_create $inst spare_cluster $cluster
        lappend spares $inst
        incr filled [$master getWidth]
        if {$filled >= $total_width / 3.0} {
            incr row
            set filled 0
        }

        # inputs on the cluster's ties in turn; the flop keeps SI and SE for the scan stitch
        if {$kind eq "tie"} {
            [$inst findITerm L] connect [lindex $ties $index]
            $inst setDoNotTouch 1
            continue
        }
        incr spare_count
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || ($kind eq "flop" && $pin in {SI SE})} {
                continue
            }
            if {$kind eq "flop" && $pin eq "CLK"} {
                $iterm connect $clk_net
                continue
            }
            $iterm connect [lindex $ties [expr {$tie_turn % $tie_count}]]
            incr tie_turn
        }

        # the tree builder stops at a dont_touch flop, and the scan stitch takes the chain on from QN
        if {$kind eq "flop"} {
            [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_scan_$index]
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach tie $ties {
        $tie setDoNotTouch 1
    }
    incr cluster
}

# legalize with the spares, which then stay where they are
global_connect
detailed_placement
check_placement -verbose
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        incr placed
    }
}
puts [format "spares: %d clusters (%d on the grid, %d at its edges) of %d cells, %d spares of %.1f um2, %.2f%% of %d placed cells" \
    $cluster $grid_points [expr {$cluster - $grid_points}] [expr {[llength $members] / 3}] $spare_count $spare_area \
    [expr {100.0 * $spare_count / $placed}] $placed]

save_stage spares
