# run from the repository root: gatesyn tools/synth.tcl
set top shale_blc
if {[info exists ::env(DESIGN_TOP)]} {
    set top $::env(DESIGN_TOP)
}
set out build/synth
set rtl_dir $out/rtl
set rtl_files [lsort [glob $rtl_dir/*.v]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count 8

# standard cells first, since the first library sets ps and fF
set vt_list {LVT}
if {[info exists ::env(VT_LIST)]} {
    set vt_list $::env(VT_LIST)
}
foreach vt $vt_list {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeregfile_64x64.lib \
    $lib_dir/fakeram_256x64.lib]

# DFFHQx4 has no scan twin, and scan flops and lockups come in the layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL*}

# registers pair one to one with the RTL for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top $top -include $rtl_dir {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

report_results
report_cell_usage -flat
write_netlist -flat $out/shale_blc.v
write_register_record -flat $out/registers.tsv
