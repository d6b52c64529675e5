set platform $::env(FLOW_HOME)/platforms/asap7
set lef_file build/views/$::env(DESIGN_TOP).lef
if {[info exists ::env(VIEW_LEF)]} {
    set lef_file $::env(VIEW_LEF)
}
set out_dir build/parent_route
if {[info exists ::env(PARENT_ROUTE_DIR)]} {
    set out_dir $::env(PARENT_ROUTE_DIR)
}
file mkdir $out_dir
set start [clock milliseconds]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
# the kit's cell LEF for its row site alone, which the floorplan needs
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# signal pins of the abstract, each on the side of the outline nearest to its shape; a pin away
# from the edge sits under the obstruction
set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set sides {}
set inside {}
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$mterm getName]
    set box [$mterm getBBox]
    set gaps [list [$box xMin] west [expr {$width - [$box xMax]}] east \
        [expr {$height - [$box yMax]}] north [$box yMin] south]
    lassign [lsort -integer -stride 2 -index 0 $gaps] gap side
    dict set sides $pin $side
    if {$gap > 0} {
        lappend inside [format "%s, %.3f um from the %s edge" $pin [expr {double($gap) / $scale}] $side]
    }
    set name $pin
    set bits 0
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> name bit]} {
        set bits [expr {$bit + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $bits} {
        dict set widths $name $bits
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}

# parent netlist: two copies, each signal pin tied to a parent port of its own
set copies {primary cover}
set ports {}
set body {}
foreach copy $copies {
    set connections {}
    foreach name [lsort [dict keys $widths]] {
        set bits [dict get $widths $name]
        set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
        lappend ports "    [dict get $directions $name] $range${copy}_$name"
        lappend connections "        .$name\(${copy}_$name\)"
    }
    lappend body "    $::env(DESIGN_TOP) u_blc_$copy (\n[join $connections ",\n"]\n    );"
}
set channel [open $out_dir/parent.v w]
puts $channel "module shale_blc_parent_route (\n[join $ports ",\n"]\n);\n\n[join $body \n\n]\n\nendmodule"
close $channel
read_verilog $out_dir/parent.v
link_design shale_blc_parent_route

# The blocks and the die edge sit on a grid of 8.64 um, a multiple of every routing pitch and of
# the row, so the parent's tracks run through the block's pins as the block's own tracks did.
set grid 8.64
set channel_width 20.0
proc on_grid {value} {
    global grid
    expr {ceil($value / $grid - 1e-6) * $grid}
}
set block_width [expr {double($width) / $scale}]
set block_height [expr {double($height) / $scale}]
set origins [list primary [list [on_grid $channel_width] [on_grid $channel_width]]]
set east [expr {[lindex [dict get $origins primary] 0] + $block_width + $channel_width}]
dict set origins cover [list [on_grid $east] [on_grid $channel_width]]
set die_width [on_grid [expr {[lindex [dict get $origins cover] 0] + $block_width + $channel_width}]]
set die_height [on_grid [expr {[lindex [dict get $origins cover] 1] + $block_height + $channel_width}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The parent holds no cells, so its rows go; the DRC check would count their sites as empty.
foreach row [[ord::get_db_block] getRows] {
    odb::dbRow_destroy $row
}
foreach copy $copies {
    place_inst -name u_blc_$copy -location [dict get $origins $copy] -orientation R0 -status FIXED
}

# ports on the parent's edge on the side of their pin, M4 on the west and east, M5 on the north
# and south, as on the block
set regions {west left east right north top south bottom}
set ports_by_side {}
foreach side {west east north south} {
    set names {}
    foreach copy $copies {
        dict for {pin pin_side} $sides {
            if {$pin_side eq $side} {
                lappend names ${copy}_$pin
            }
        }
    }
    if {[llength $names]} {
        set_io_pin_constraint -pin_names $names -region [dict get $regions $side]:*
    }
    dict set ports_by_side $side [llength $names]
}
place_pins -hor_layers M4 -ver_layers M5

# signals on M2 to M7 in the channels, as in the block; M8 and M9 stay free for the parent's
# supply straps
set_routing_layers -signal M2-M7

# summary of the run, which fails when any count is not zero
proc finish {lines failed} {
    global out_dir
    set channel [open $out_dir/summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    foreach line $lines {
        puts "parent_route: $line"
    }
    if {$failed} {
        error "parent_route: $failed failed"
    }
    puts "parent_route: passed"
}

# names of one kind for the summary, the first ten of them
proc listed {label names} {
    set lines [lmap name [lrange $names 0 9] {format "%s: %s" $label $name}]
    if {[llength $names] > 10} {
        lappend lines "$label: [expr {[llength $names] - 10}] more"
    }
    return $lines
}

set lines [list \
    [format "die %.2f x %.2f um, u_blc_primary at (%.2f, %.2f), u_blc_cover at (%.2f, %.2f), abstract %s" \
        $die_width $die_height {*}[dict get $origins primary] {*}[dict get $origins cover] $lef_file] \
    "ports: [join [lmap {side count} $ports_by_side {format "%s %d" $side $count}] {, }]" \
    "signal pins of the abstract away from its edge: [llength $inside]" \
    {*}[listed "pin away from the edge" $inside]]

# The router stops with an error at a pin without an access point and stores no access point
# for any pin, so its message stands for the checks below.
if {[catch {
    pin_access -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    global_route -congestion_report_file $out_dir/congestion.rpt -verbose
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $out_dir/route_drc.rpt \
        -verbose 1
    drt::check_drc -output_file $out_dir/check_drc.rpt
} message]} {
    lappend lines "router stopped with $message, the log names the pins; nets and violations not checked"
    finish $lines [expr {[llength $inside] + 1}]
}
write_def $out_dir/parent_route.def
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# shapes of a net's wire as groups of {layer box}, the boxes of a via in one group
proc wire_shapes {wire} {
    set groups {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set group {}
            foreach box [$via getBoxes] {
                lappend group [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
            lappend groups $group
        } else {
            lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $groups
}

proc touches {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# groups joined where two of their shapes touch on a layer; the terminals come first, and the
# result is the number of separate pieces that hold them
proc pieces {groups terminals} {
    set count [llength $groups]
    set root {}
    for {set index 0} {$index < $count} {incr index} {
        lappend root $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set joined 0
            foreach a [lindex $groups $first] {
                foreach b [lindex $groups $second] {
                    if {[touches $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    break
                }
            }
            if {$joined} {
                set old [lindex $root $second]
                set new [lindex $root $first]
                set root [lmap value $root {expr {$value == $old ? $new : $value}}]
            }
        }
    }
    llength [lsort -unique [lrange $root 0 [expr {$terminals - 1}]]]
}

# every net must have a wire that joins the block's pin to the parent's port
set block [ord::get_db_block]
set unrouted {}
set open {}
set wire_length 0
set longest {0 -}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set length [$wire getLength]
    incr wire_length $length
    if {$length > [lindex $longest 0]} {
        set longest [list $length [$net getName]]
    }
    set terminals {}
    foreach iterm [$net getITerms] {
        set group {}
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                lappend group [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend terminals $group
    }
    foreach bterm [$net getBTerms] {
        set group {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terminals $group
    }
    if {[pieces [concat $terminals [wire_shapes $wire]] [llength $terminals]] != 1} {
        lappend open [$net getName]
    }
}

# access points of the pins of both copies and of the parent's ports
set no_access {}
set block_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        incr block_pins
        if {![llength [$iterm getPrefAccessPoints]]} {
            lappend no_access [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {![llength [$bpin getAccessPoints]]} {
            lappend no_access [$bterm getName]
        }
    }
}

# each port on the die edge of its pin's side
set die [$block getDieArea]
set wrong_side {}
foreach bterm [$block getBTerms] {
    regexp {^[a-z]+_(.+)$} [$bterm getName] -> pin
    set side [dict get $sides $pin]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set on_edge [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $on_edge $side]} {
        lappend wrong_side [$bterm getName]
    }
}

# violations left by the router and those of the separate check
proc count_violations {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    # a report in another form counts as one violation, so that it cannot pass unread
    if {!$count && [string trim $text] ne ""} {
        set count 1
    }
    return $count
}
set route_violations [count_violations $out_dir/route_drc.rpt]
set check_violations [count_violations $out_dir/check_drc.rpt]

lappend lines \
    "nets: [llength [$block getNets]], unrouted [llength $unrouted], open [llength $open]" \
    "pins without an access point: [llength $no_access] of $block_pins block pins and [llength [$block getBTerms]] ports" \
    "ports off their side: [llength $wrong_side]" \
    "violations: $route_violations after detailed routing, $check_violations in the DRC check" \
    [format "wire length: %.1f um, longest net %.1f um (%s)" [expr {double($wire_length) / $scale}] \
        [expr {double([lindex $longest 0]) / $scale}] [lindex $longest 1]] \
    [format "run time: %.1f s from reading the LEF to the routed DEF" $seconds]
lappend lines {*}[listed unrouted $unrouted] {*}[listed open $open] {*}[listed "no access point" $no_access] \
    {*}[listed "off its side" $wrong_side]
finish $lines [expr {[llength $inside] + [llength $unrouted] + [llength $open] + [llength $no_access] \
    + [llength $wrong_side] + $route_violations + $check_violations}]
