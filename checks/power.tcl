set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# typical corner
define_corners tt
set vt_list $::env(VT_LIST)
if {[info exists ::env(SWAP_VT)]} {
    lappend vt_list {*}$::env(SWAP_VT)
}
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach sram {fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}
read_db $::env(POWER_DATABASE)
read_sdc constraints/func.sdc

# a cell without a timing view would drop out of the sum; taps, fill and decaps have none
set unlinked 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
        incr unlinked
    }
}
if {$unlinked > 0} {
    error "power: $unlinked cells have no timing view at the typical corner (VT_LIST is $::env(VT_LIST))"
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# activity of the window, on at least 95% of the pins
read_vcd -scope power_harness/bench/dut $::env(POWER_DUMP)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    if {$source eq "unannotated"} {
        incr unannotated $count
    } else {
        incr annotated $count
    }
}
if {$annotated < 0.95 * ($annotated + $unannotated)} {
    error "power: the dump annotates $annotated of [expr {$annotated + $unannotated}] pins"
}

report_power
report_power -format json -digits 4 > $::env(POWER_REPORT)
