set top shale_blc
if {[info exists ::env(DESIGN_TOP)]} {
    set top $::env(DESIGN_TOP)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set sdc_file constraints/func.sdc
set vt_list LVT
if {[info exists ::env(VT_LIST)]} {
    set vt_list $::env(VT_LIST)
}
# flavours that only the low-Vt swap may use
set swap_vt_list {}
if {[info exists ::env(SWAP_VT)]} {
    set swap_vt_list $::env(SWAP_VT)
}
set sram_masters {fakeram7_256x32 fakeregfile_64x64 fakeram_256x64}

# fill cells of every flavour in the rows, since a low-Vt cell takes fill of its own flavour
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
foreach vt $swap_vt_list {
    set suffix [string range $vt 0 end-2]
    lappend filler_masters FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}

# SS at 0.63 V and 100 C for setup, FF at 0.77 V and 25 C for hold
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt [concat $vt_list $swap_vt_list] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the SRAMs have a typical view only, used at both corners
    foreach sram $sram_masters {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
}

if {[llength $swap_vt_list]} {
    source flow/vt_swap.tcl
}

# options of the place-and-route tool in use, from the hook of the make include
set cts_options {}
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc load_design {stage} {
    global top platform lef_dir vt_list swap_vt_list sram_masters
    if {$stage eq "netlist"} {
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        foreach vt [concat $vt_list $swap_vt_list] {
            read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
        }
        foreach sram $sram_masters {
            read_lef $lef_dir/$sram.lef
        }
        read_verilog build/synth/shale_blc.v
        link_design $top
    } else {
        read_db build/$stage.odb
        set_routing_layers -signal M2-M7 -clock M4-M7
    }

    # wire rc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}

    # the delay cells serve hold repair, which would otherwise chain plain buffers
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    foreach vt $swap_vt_list {
        set_dont_use *_ASAP7_75t_[string range $vt 0 end-2]
    }
}

# setup margin of a repair: the stage's own, or SETUP_MARGIN_PS where it is set
proc setup_margin {default} {
    if {[info exists ::env(SETUP_MARGIN_PS)] && $::env(SETUP_MARGIN_PS) ne ""} {
        return $::env(SETUP_MARGIN_PS)
    }
    return $default
}

# constraints are read again once the clock tree is built (set ::clock_tree_built 1 first)
proc load_constraints {} {
    global sdc_file
    read_sdc $sdc_file
}

# parasitics of the routed wires for the timer
proc extract_for_timing {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# shift constraints in place of the functional ones; scan_en stays free, because the timer
# passes no edge through a clock gate whose test enable is held at 1
proc use_shift_constraints {} {
    delete_clock [all_clocks]
    read_sdc constraints/shift.sdc
    unset_case_analysis [get_ports scan_en]
}

proc use_functional_constraints {} {
    delete_clock [all_clocks]
    load_constraints
}

# hold repair to 6 ps over the SDC's 8 ps of hold uncertainty; the margin is carried as
# uncertainty, so that the repair pads no end that already meets it
proc repair_hold {} {
    global hold_repair_options
    set_clock_uncertainty -hold 14 [all_clocks]
    repair_timing -hold {*}$hold_repair_options
    set_clock_uncertainty -hold 8 [all_clocks]
}

proc save_stage {stage} {
    write_db build/$stage.odb
    write_def build/$stage.def
}
