# mean clock arrival of clk at the registers at one corner, against a reference: the tree target
# that the port budgets of a parent are balanced to
# LATENCY_CORNER: ss, tt or ff; LATENCY_REFERENCE_PS and LATENCY_TOLERANCE_PS: the target
set corner [string tolower $::env(LATENCY_CORNER)]
set tag [string toupper $corner]
if {$tag ni {SS TT FF}} {
    error "check_latency: LATENCY_CORNER must be ss, tt or ff, not $::env(LATENCY_CORNER)"
}
set reference $::env(LATENCY_REFERENCE_PS)
set tolerance $::env(LATENCY_TOLERANCE_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list $::env(VT_LIST)
if {[info exists ::env(SWAP_VT)]} {
    lappend vt_list {*}$::env(SWAP_VT)
}

# one corner in the session
define_corners $corner
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach sram {fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}
read_db build/final.odb
read_spef build/final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set mean [mean_clock_arrival clk $corner]
set verdict [expr {abs($mean - $reference) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "check_latency: clk mean arrival at the registers at %s %.1f ps, target %.1f ps within %.1f ps %s" \
    $tag $mean $reference $tolerance $verdict]
if {$verdict ne "PASS"} {
    error "check_latency: the tree target is missed at $tag"
}
