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

# a cluster takes about 3 by 1 um, so its centre keeps this far from a keep-out and the core edge
set clearance 2.5
proc kept_out {x y pad} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $pad && $x <= $x1 + $pad && $y >= $y0 - $pad && $y <= $y1 + $pad} {
            return 1
        }
    }
    return 0
}
proc cluster_fits {x y} {
    expr {$x >= $::core_x0 + $::clearance && $x <= $::core_x1 - $::clearance && $y >= $::core_y0 + 1.0 &&
        $y <= $::core_y1 - 1.0 && ![kept_out $x $y $::clearance]}
}

# a triangular grid of covering radius r: columns sqrt(3) r apart, rows 1.5 r apart, every other row
# shifted by half a column, with a row half a radius above the SRAM band
set radius $::env(SPARE_RADIUS_UM)
set columns [expr {int(ceil(($core_x1 - $core_x0) / ($radius * sqrt(3.0))))}]
set pitch [expr {($core_x1 - $core_x0) / $columns}]
set row_pitch [expr {1.5 * $radius}]
set anchor [expr {$band_top + $radius / 2.0}]
set first [expr {-int(floor(($anchor - $core_y0) / $row_pitch))}]
set last [expr {int(floor(($core_y1 - $anchor) / $row_pitch))}]
set points {}
for {set row $first} {$row <= $last} {incr row} {
    set y [expr {min(max($anchor + $row * $row_pitch, $core_y0 + 1.0), $core_y1 - 1.0)}]
    set shifted [expr {$row % 2 != 0}]
    for {set column 0} {$column <= $columns} {incr column} {
        if {!$shifted && $column == $columns} {
            continue
        }
        set x [expr {$core_x0 + $pitch * ($column + ($shifted ? 0.0 : 0.5))}]
        set x [expr {min(max($x, $core_x0 + $clearance), $core_x1 - $clearance)}]
        if {[cluster_fits $x $y]} {
            lappend points [list $x $y]
        }
    }
}
set grid_points [llength $points]

# points that the keep-outs removed leave gaps at their edges: each spot of the free area on a 1 um
# raster that is still farther than r from every point gets one more, at the nearest spot that fits
proc nearest_point {x y} {
    set best 1e9
    foreach point $::points {
        lassign $point px py
        set best [expr {min($best, hypot($x - $px, $y - $py))}]
    }
    return $best
}
set offsets {}
for {set dx -12} {$dx <= 12} {incr dx} {
    for {set dy -12} {$dy <= 12} {incr dy} {
        lappend offsets [list [expr {hypot($dx, $dy)}] [expr {0.5 * $dx}] [expr {0.5 * $dy}]]
    }
}
set offsets [lsort -real -index 0 $offsets]
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
        if {[kept_out $x $y 0.0] || [nearest_point $x $y] <= $radius} {
            continue
        }
        foreach offset $offsets {
            lassign $offset distance dx dy
            if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
                lappend points [list [expr {$x + $dx}] [expr {$y + $dy}]]
                break
            }
        }
    }
}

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
