# a cluster takes about 3 by 1 um, so its centre keeps this far from a keep-out and the core edge
set ::clearance 2.5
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
proc nearest_point {x y} {
    set best 1e9
    foreach point $::points {
        lassign $point px py
        set best [expr {min($best, hypot($x - $px, $y - $py))}]
    }
    return $best
}

# cluster points over a core with its keep-outs
proc spare_points {core_box keepout_boxes band_top radius} {
    global keepouts core_x0 core_y0 core_x1 core_y1 clearance points
    set keepouts $keepout_boxes
    lassign $core_box core_x0 core_y0 core_x1 core_y1

    # a triangular grid of covering radius r: columns sqrt(3) r apart, rows 1.5 r apart, every other row
    # shifted by half a column, with a row half a radius above the SRAM band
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
    return [list $grid_points $points]
}
