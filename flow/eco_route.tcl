set def_in $::env(ECO_DEF)
set net_file $::env(ECO_NETS)
set def_out $::env(ECO_ROUTED_DEF)
set shape_log $::env(ECO_SHAPE_LOG)
set drc_report [file rootname $def_out]_drc.rpt
if {[info exists ::env(ECO_DRC_REPORT)]} {
    set drc_report $::env(ECO_DRC_REPORT)
}

# the design is read from the DEF, because the tool cannot read the release database
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach sram {fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_lef $lef_dir/$sram.lef
}
read_def $def_in
set block [ord::get_db_block]

# nets to route
set routed {}
set handle [open $net_file]
foreach line [split [read $handle] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name in $def_in"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco_route: $name is a supply or special net"
    }
    if {[$net getWire] ne "NULL"} {
        puts "eco_route: $name comes with wiring, which is dropped"
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name $net
}
close $handle
if {![dict size $routed]} {
    error "eco_route: no nets listed in $net_file"
}

# every other net is held as special wiring, shape for shape, so that neither router can move it
set routing_layers {M2 M3 M4 M5 M6 M7}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes {}
set unwired {}
set rule_boxes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }

    # layers on which the net's rule asks more than the default spacing
    set extra {}
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        foreach layer_rule [$rule getLayerRules] {
            set layer [$layer_rule getLayer]
            if {[$layer_rule getSpacing] > [$layer getSpacing] && [$layer getName] in $routing_layers} {
                dict set extra [$layer getName] [$layer_rule getSpacing]
            }
        }
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                dict incr held_shapes [$via getName]
                if {[dict size $extra]} {
                    foreach box [$via getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                            [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                }
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                dict incr held_shapes [$layer getName]
                lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                if {[dict exists $extra [lindex $box 0]]} {
                    lappend rule_boxes [list [$net getName] [dict get $extra [lindex $box 0]] $box]
                }
            }
        }
        odb::dbWire_destroy $wire
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unwired [$net getName]
    }
    $net setSpecial
    incr held
}
puts "eco_route: [dict size $routed] nets to route, $held nets held"
puts "eco_route: held shapes by layer and via: $held_shapes"
if {[llength $unwired]} {
    error "eco_route: [llength $unwired] unlisted nets have no wiring, among them [lrange $unwired 0 9]"
}

# boxes of a net's pins and wires, as {layer x0 y0 x1 y1} lists, for the checks below
proc pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $boxes]
    }
    return $pins
}

# one entry a wire shape: {kind layer via x y boxes}, a via with the boxes of its metal layers
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set boxes {}
            set cut ""
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    set cut [$layer getName]
                    continue
                }
                lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
            lappend shapes [list via $cut [$via getName] $x $y $boxes]
        } else {
            set layer [[$shape getTechLayer] getName]
            set box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend shapes [list wire $layer "" [$shape xMin] [$shape yMin] [list $box]]
        }
    }
    return $shapes
}

proc boxes_touch {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc box_distance {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    if {$layer_a ne $layer_b} {
        return Inf
    }
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

# whether the pin rectangles on the box's layer cover it whole, corners of L-shaped pins included
proc box_covered {box rects} {
    lassign $box layer x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set found {}
    foreach rect $rects {
        lassign $rect rect_layer rx0 ry0 rx1 ry1
        if {$rect_layer ne $layer || $rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} {
            continue
        }
        lappend found $rect
        foreach x [list $rx0 $rx1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $ry0 $ry1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rect $found {
                lassign $rect rect_layer rx0 ry0 rx1 ry1
                if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

proc find_root {parents_name item} {
    upvar $parents_name parents
    while {$parents($item) != $item} {
        set parents($item) $parents($parents($item))
        set item $parents($item)
    }
    return $item
}

# pins that the metal of the net does not join to its first pin
proc open_pins {net} {
    set items {}
    foreach pin [pin_boxes $net] {
        lappend items [lindex $pin 1]
    }
    set pin_count [llength $items]
    foreach shape [wire_shapes $net] {
        lappend items [lindex $shape 5]
    }
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set parents($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[find_root parents $i] == [find_root parents $j]} {
                continue
            }
            foreach a [lindex $items $i] {
                set joined 0
                foreach b [lindex $items $j] {
                    if {[boxes_touch $a $b]} {
                        set parents([find_root parents $i]) [find_root parents $j]
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    break
                }
            }
        }
    }
    set open {}
    set pins [pin_boxes $net]
    for {set i 1} {$i < $pin_count} {incr i} {
        if {[find_root parents $i] != [find_root parents 0]} {
            lappend open [lindex $pins $i 0]
        }
    }
    return $open
}

# area around the nets to route, for the design rule check before and after
set dbu [$block getDbUnitsPerMicron]
set area {}
dict for {name net} $routed {
    foreach pin [pin_boxes $net] {
        foreach box [lindex $pin 1] {
            lassign $box layer x0 y0 x1 y1
            if {$area eq ""} {
                set area [list $x0 $y0 $x1 $y1]
            }
            lassign $area ax0 ay0 ax1 ay1
            set area [list [expr {min($ax0, $x0)}] [expr {min($ay0, $y0)}] [expr {max($ax1, $x1)}] [expr {max($ay1, $y1)}]]
        }
    }
}
lassign $area ax0 ay0 ax1 ay1
set margin [expr {2 * $dbu}]
set area [list [expr {$ax0 - $margin}] [expr {$ay0 - $margin}] [expr {$ax1 + $margin}] [expr {$ay1 + $margin}]]

# the router keeps only the default spacing from special wiring, so where a held net with a wider
# spacing rule runs through the area, the routed nets take that spacing on its layers instead
set raised {}
foreach held_box $rule_boxes {
    lassign $held_box other spacing box
    lassign $box layer_name x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} {
        continue
    }
    if {![dict exists $raised $layer_name] || [dict get $raised $layer_name] < $spacing} {
        dict set raised $layer_name $spacing
    }
}
if {[dict size $raised]} {
    set tech [ord::get_db_tech]
    set spacing_rule [odb::dbTechNonDefaultRule_create $block eco_held_spacing]
    foreach layer_name $routing_layers {
        set layer [$tech findLayer $layer_name]
        set layer_rule [odb::dbTechLayerRule_create $spacing_rule $layer]
        $layer_rule setWidth [$layer getWidth]
        if {[dict exists $raised $layer_name]} {
            $layer_rule setSpacing [dict get $raised $layer_name]
        } else {
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
    dict for {name net} $routed {
        $net setNonDefaultRule $spacing_rule
    }
    puts "eco_route: held nets with a spacing rule in the area, routed nets spaced [lsort -stride 2 $raised]"
}

proc count_markers {report} {
    if {![file exists $report]} {
        error "eco_route: no violation report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# markers among the held shapes alone, so that the route is judged by what it adds
set before_report [file rootname $drc_report]_before.rpt
drt::check_drc -box $area -output_file $before_report
set markers_before [count_markers $before_report]
puts "eco_route: $markers_before markers among the held shapes in the area {$area}"

# global and detailed route of the listed nets, on M2 to M7
set start [clock seconds]
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $drc_report \
    -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
set violations [count_markers $drc_report]
set area_report [file rootname $drc_report]_area.rpt
drt::check_drc -box $area -output_file $area_report
set markers_after [count_markers $area_report]
puts "eco_route: $violations router violations, $markers_after markers in the area after the route, in $route_seconds s"

# opens, layers and shapes of the routed nets
set failures {}
set handle [open $shape_log w]
set layer_counts {}
set loose_cuts 0
dict for {name net} $routed {
    set shapes [wire_shapes $net]
    # a net that the change leaves with its driver alone only loses its wires
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[llength $shapes]} {
            lappend failures "$name has one pin and yet wiring"
        } else {
            puts "eco_route: $name has one pin and stays without wiring"
        }
        continue
    }
    if {![llength $shapes]} {
        lappend failures "$name has no wiring"
        continue
    }
    set open [open_pins $net]
    if {[llength $open]} {
        lappend failures "$name leaves [join $open {, }] open"
    }
    set pins [pin_boxes $net]
    set crowded {}
    foreach item $shapes {
        foreach box [lindex $item 5] {
            foreach held_box $rule_boxes {
                lassign $held_box other spacing other_box
                if {[box_distance $box $other_box] < $spacing} {
                    lappend crowded "$other on [lindex $box 0] at [lrange $box 1 end]"
                }
            }
        }
        lassign $item kind layer via x y boxes
        if {$kind eq "via"} {
            puts $handle "$name via $via $layer $x $y"
            dict incr layer_counts $layer
            # a V1 via must land within a pin, since M1 is not to change
            if {$layer eq "V1"} {
                foreach box $boxes {
                    if {[lindex $box 0] ne "M1"} {
                        continue
                    }
                    set inside 0
                    foreach pin $pins {
                        if {[box_covered $box [lindex $pin 1]]} {
                            set inside 1
                        }
                    }
                    if {!$inside} {
                        incr loose_cuts
                    }
                }
            }
        } else {
            lassign [lindex $boxes 0] box_layer x0 y0 x1 y1
            puts $handle "$name wire $layer $x0 $y0 $x1 $y1"
            dict incr layer_counts $layer
            if {$layer ni $routing_layers} {
                lappend failures "$name has wire on $layer"
            }
        }
    }
    if {[llength $crowded]} {
        lappend failures "$name has [llength $crowded] shapes inside the rule spacing of a held net, first [lindex $crowded 0]"
    }
}
close $handle
puts "eco_route: routed shapes by layer and via layer: [lsort -stride 2 $layer_counts]"
puts "eco_route: $loose_cuts V1 vias whose M1 leaves the pin"

if {$violations} {
    lappend failures "the router leaves $violations violations (see $drc_report)"
}
if {$markers_after > $markers_before} {
    lappend failures "the area check finds [expr {$markers_after - $markers_before}] new markers (see $area_report)"
}
if {$loose_cuts} {
    lappend failures "$loose_cuts V1 vias reach beyond their pin on M1"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "eco_route: $failure"
    }
    error "eco_route: [llength $failures] faults in the route"
}

write_def $def_out
puts "eco_route: [dict size $routed] nets routed, 0 violations, no open, written to $def_out"
