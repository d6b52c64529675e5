source flow/setup.tcl
load_design netlist
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop as its scan twin, since the swap follows the floorplan
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline 1.6 wide by 1 tall at 52% of the core
set utilization 0.52
set aspect 1.6
set margin 1.08
set row_height 0.270
set site_width 0.054
proc core_size {area} {
    global utilization aspect margin row_height site_width
    set core_target [expr {$area / $utilization}]
    set height [expr {(-($aspect - 1.0) * 2 * $margin + sqrt(pow(($aspect - 1.0) * 2 * $margin, 2) + 4 * $aspect * $core_target)) / (2 * $aspect)}]
    set height [expr {round($height / $row_height) * $row_height}]
    set width [expr {$aspect * ($height + 2 * $margin) - 2 * $margin}]
    set width [expr {round($width / $site_width) * $site_width}]
    return [list $width $height]
}
lassign [core_size [expr {$cell_area + $sram_area}]] width height

# SRAMs along the south edge in data-flow order, back-to-back pairs with pin channels between
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set row_accumulator [instances_of fakeram7_256x32]
set window [instances_of fakeregfile_64x64]
set grid [instances_of fakeram_256x64]
if {[llength $row_accumulator] != 1 || [llength $window] != 1 || [llength $grid] < 2 || [llength $grid] % 2} {
    error "floorplan: expected one row accumulator, one window and pairs of grid SRAMs"
}
set srams [list {*}$row_accumulator {*}$window {*}$grid]
set channel 10.0
set halo 1.08

# or the die and signal pins of an earlier release, where the parent takes either
set fixed_floorplan ""
if {[info exists ::env(FLOORPLAN_FROM)]} {
    set fixed_floorplan $::env(FLOORPLAN_FROM)
}

# the spare clusters count in the outline: those of the spare stage's grid over the core, with the
# SRAMs, their halos and the channels kept out, until the outline holds still
set spare_mix ""
if {[info exists ::env(SPARE_MIX)]} {
    set spare_mix $::env(SPARE_MIX)
}
if {$spare_mix ne "" && $fixed_floorplan eq ""} {
    set cluster_area 0.0
    set file [open $spare_mix]
    foreach line [split [read $file] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        lassign $line kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
            error "floorplan: bad line in $spare_mix: $line"
        }
        set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    close $file

    set side_halo 1.62
    set x [expr {$margin + $channel}]
    set spans [list [list $margin $x]]
    set boxes {}
    foreach {west east} $srams {
        foreach inst [list $west $east] {
            set master [$inst getMaster]
            set right [expr {$x + double([$master getWidth]) / $dbu}]
            lappend boxes [list $x $margin $right [expr {$margin + double([$master getHeight]) / $dbu}]]
            set x $right
        }
        lappend spans [list $x [expr {$x + $channel}]]
        set x [expr {$x + $channel}]
    }
    set macro_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set keepouts [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $side_halo}] [expr {$y0 - $halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $halo}]
    }]
    foreach span $spans {
        lappend keepouts [list [lindex $span 0] $margin [lindex $span 1] $macro_top]
    }

    source flow/spare_grid.tcl
    set spare_area 0.0
    set settled 0
    for {set round 0} {$round < 10 && !$settled} {incr round} {
        lassign [core_size [expr {$cell_area + $sram_area + $spare_area}]] width height
        lassign [spare_points [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] $keepouts \
            [expr {$macro_top + $halo}] $::env(SPARE_RADIUS_UM)] grid_points points
        set clusters [llength $points]
        set next [expr {$clusters * $cluster_area}]
        set settled [expr {$next == $spare_area}]
        set spare_area $next
    }
    if {!$settled} {
        error "floorplan: the outline with the spare clusters does not settle"
    }
    puts [format "floorplan: spares %.1f um2 in %d clusters of %.3f um2" $spare_area $clusters $cluster_area]
    set cell_area [expr {$cell_area + $spare_area}]
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
if {$fixed_floorplan ne ""} {
    source $fixed_floorplan
    lassign $fixed_die die_x die_y die_width die_height
    if {$die_x != 0 || $die_y != 0} {
        error "floorplan: the die of $fixed_floorplan does not start at the origin"
    }
    set width [expr {$die_width - 2 * $margin}]
    set height [expr {$die_height - 2 * $margin}]
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $sram_area $width $height $die_width $die_height \
    [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# pins face west in R0 and east in MY, so each channel takes the pins of two pairs
set x [expr {$margin + $channel}]
set y $margin
set channels [list [list $margin $x]]
set macro_top $y
foreach {west east} $srams {
    foreach inst [list $west $east] orient {R0 MY} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set x [expr {double([$box xMax]) / $dbu}]
        set macro_top [expr {max($macro_top, double([$box yMax]) / $dbu)}]
    }
    lappend channels [list $x [expr {$x + $channel}]]
    set x [expr {$x + $channel}]
}

# channels keep logic out in global placement, but take buffers later
foreach span $channels {
    lassign $span left right
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($macro_top * $dbu)}]]
    $blockage setSoft
}

# taps, with a halo that keeps rows off the SRAM edges. At the sides it is wider than an M9 strap,
# because an SRAM's M8 straps run out to the far edge of an M9 strap that crosses its side, and
# there they would meet the via stacks from the rails.
set side_halo 1.62
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $side_halo \
    -halo_width_y $halo

# or the pins of an earlier release on the same edges in the same order, spread over this die's edges
set pin_order_from ""
if {[info exists ::env(PIN_ORDER_FROM)]} {
    set pin_order_from $::env(PIN_ORDER_FROM)
}

# pixels in on the west, out on the east, clocks, resets, ring and scan on the north
if {$fixed_floorplan eq "" && $pin_order_from eq ""} {
    set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:*
    set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_* scan_*}] -region top:*
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
} elseif {$fixed_floorplan eq ""} {
    source $pin_order_from
    lassign $fixed_die old_x0 old_y0 old_width old_height
    set edges {}
    foreach pin $fixed_pins {
        lassign $pin name layer x0 y0 x1 y1
        set distances [list west $x0 east [expr {$old_width - $x1}] south $y0 north [expr {$old_height - $y1}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        dict lappend edges $edge [list $along $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }

    # each pin's place along its edge is scaled to this die and taken to the nearest free track past
    # the pin before it, so the order stays exactly as it was
    dict for {edge pins} $edges {
        set across [expr {$edge in {west east}}]
        set scale [expr {$across ? $die_height / $old_height : $die_width / $old_width}]
        set previous -1
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin along name layer size_x size_y
            set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
            set tracks [expr {$across ? [$grid getGridY] : [$grid getGridX]}]
            set target [expr {round($along * $scale * $dbu)}]
            set index [lsearch -sorted -integer -bisect $tracks $target]
            if {$index < [llength $tracks] - 1 && ($index < 0 || $target - [lindex $tracks $index] > [lindex $tracks $index+1] - $target)} {
                incr index
            }
            set index [expr {max($index, $previous + 1)}]
            if {$index >= [llength $tracks]} {
                error "floorplan: no track left on the $edge edge for $name"
            }
            set previous $index
            set position [expr {double([lindex $tracks $index]) / $dbu}]
            switch $edge {
                west {set location [list [expr {$size_x / 2.0}] $position]}
                east {set location [list [expr {$die_width - $size_x / 2.0}] $position]}
                south {set location [list $position [expr {$size_y / 2.0}]]}
                north {set location [list $position [expr {$die_height - $size_y / 2.0}]]}
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
        }
    }
    set order_names [lsort [lmap pin $fixed_pins {lindex $pin 0}]]
    set port_names [lsort [lmap port [get_ports *] {get_full_name $port}]]
    if {$order_names ne $port_names} {
        error "floorplan: the pins of $pin_order_from are not the design's ports"
    }
} else {
    foreach pin $fixed_pins {
        lassign $pin name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    set fixed_names [lsort [lmap pin $fixed_pins {lindex $pin 0}]]
    set port_names [lsort [lmap port [get_ports *] {get_full_name $port}]]
    if {$fixed_names ne $port_names} {
        error "floorplan: the pins of $fixed_floorplan are not the design's ports"
    }
}

save_stage floorplan
