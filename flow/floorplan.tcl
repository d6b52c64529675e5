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
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set height [expr {(-($aspect - 1.0) * 2 * $margin + sqrt(pow(($aspect - 1.0) * 2 * $margin, 2) + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {$aspect * ($height + 2 * $margin) - 2 * $margin}]
set width [expr {round($width / $site_width) * $site_width}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

# or the die and signal pins of an earlier release, where the parent takes either
set fixed_floorplan ""
if {[info exists ::env(FLOORPLAN_FROM)]} {
    set fixed_floorplan $::env(FLOORPLAN_FROM)
}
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
if {[llength $row_accumulator] != 1 || [llength $window] != 1 || [llength $grid] != 6} {
    error "floorplan: expected one row accumulator, one window and six grid SRAMs"
}

# pins face west in R0 and east in MY, so each channel takes the pins of two pairs
set channel 10.0
set halo 1.08
set x [expr {$margin + $channel}]
set y $margin
set channels [list [list $margin $x]]
set macro_top $y
foreach {west east} [list {*}$row_accumulator {*}$window {*}$grid] {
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

# pixels in on the west, out on the east, clocks, resets, ring and scan on the north
if {$fixed_floorplan eq ""} {
    set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:*
    set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_* scan_*}] -region top:*
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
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
