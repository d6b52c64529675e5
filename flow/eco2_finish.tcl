source flow/setup.tcl
set sdc_file $::env(ECO_SDC)
set out $::env(ECO_OUT)

# the spliced layout, read from its DEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt [concat $vt_list $swap_vt_list] {
    read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the DEF carries neither dont_touch nor the cluster of a spare, which a later change finds them by
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind]} {
        continue
    }
    odb::dbIntProperty_create $inst spare_cluster [scan $cluster %d]
    if {$kind ne "flop"} {
        $inst setDoNotTouch 1
    }
    incr spares
}
foreach net [$block getNets] {
    if {[string match spare_c*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco2_finish: $spares spare cells found"

write_db $out/final.odb
write_verilog $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# slack of the changed register and of the whole layout at SS and FF
set ::clock_tree_built 1
load_constraints
set file [open $::env(ECO_CHANGED)]
set pins {}
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend pins [join $line /]
    }
}
close $file
foreach pin $pins {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner ss] 0]
    puts [format "eco2_finish: setup slack at %s %.1f ps (SS)" $pin [get_property $path slack]]
    report_checks -path_delay max -corner ss -to [get_pins $pin] -fields {cap slew fanout} -digits 1
}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        use_shift_constraints
    }
    puts [format "eco2_finish: %s setup %.1f ps, hold %.1f ps" $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
