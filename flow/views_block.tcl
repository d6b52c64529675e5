set corner [string tolower $::env(VIEW_CORNER)]
set tag [string toupper $corner]
if {$tag ni {SS TT FF}} {
    error "views: VIEW_CORNER must be ss, tt or ff, not $::env(VIEW_CORNER)"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list LVT
if {[info exists ::env(VT_LIST)]} {
    set vt_list $::env(VT_LIST)
}
if {[info exists ::env(SWAP_VT)]} {
    lappend vt_list {*}$::env(SWAP_VT)
}

# one corner in the session, so early and late times come from the same libraries
define_corners $corner
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# the SRAMs have a typical view only, used at every corner
foreach sram {fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}

read_db build/final.odb
read_spef build/views/$::env(DESIGN_TOP)_$corner.spef
