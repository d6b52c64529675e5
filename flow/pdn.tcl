source flow/setup.tcl
load_design floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 may be at most 0.64 um wide across its direction, so the stacks split V6 and V7 into single
# cuts on the M7 tracks, each with a pad of its own. The kit's generated M5-M6 via has one cut in a
# stack, so the fixed via is arrayed in its place.
set stack_vias {-cut_pitch 0.114 -dont_use_vias {^M6_M5$} -split_cuts {M7 0.256} -ongrid {M7}}

# M8 runs parallel to the rails and would cut off every rail under it from the stacks,
# so in the core M8 takes only the horizontal sides of a ring in the margin, and M9 carries the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths 0.4 -spacings 0.1 -core_offsets 0.1
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 2.0 -snap_to_grid -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} {*}$stack_vias
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M4 supply pins of a master, lowest first
proc supply_pins {master net} {
    set rows {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                lappend rows [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $rows]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
}

# SRAM grids, an M8 strap over each supply pin
dict for {name master} $masters {
    set ground [supply_pins $master VSS]
    set power [supply_pins $master VDD]
    set pitch [expr {[lindex $ground 1 0] - [lindex $ground 0 0]}]
    if {2 * ([lindex $power 0 0] - [lindex $ground 0 0]) != $pitch} {
        error "pdn: the VDD pins of $name do not lie midway between its VSS pins"
    }
    set width [expr {0.625 * $pitch / 2 / $dbu}]
    set first [expr {double([lindex $ground 0 0]) / $dbu}]
    puts [format "pdn: %s, supply pins every %.3f um, M8 straps %.3f um wide" $name [expr {$pitch / 2.0 / $dbu}] $width]

    # each strap is flush with the bottom edge of its pin, so the lowest stays inside the outline,
    # clear of the ring, and the top one overhangs the outline by less than its width
    define_pdn_grid -name $name -macro -cells "^$name\$" -grid_over_boundary -halo [list 0 0 0 $width]
    add_pdn_stripe -grid $name -layer M8 -width $width -pitch [expr {double($pitch) / $dbu}] \
        -offset [expr {$first + $width / 2}]
    add_pdn_connect -grid $name -layers {M4 M8} {*}$stack_vias
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
