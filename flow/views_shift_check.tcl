set_thread_count 4
set side $::env(VIEW_SIDE)
set corner [string tolower $::env(VIEW_CORNER)]
file mkdir build/views_work/shift
set table_file build/views_work/shift/check_${side}_$corner.tsv
if {[info exists ::env(VIEW_TABLE)]} {
    set table_file $::env(VIEW_TABLE)
}

# the routed block, flat, with its own shift constraints; scan_en stays at 1 as in the parent
if {$side eq "block"} {
    source flow/views_block.tcl
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]

    # mean arrival of each clock, and the early and late arrival at the register that its
    # budgets refer to
    set arrivals {}
    foreach clock {clk ring_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text {report_arrival -digits 3 $reference}
        set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
        if {![regexp $pattern $text -> early late]} {
            error "views_shift_check: no rising arrival of $clock at [get_full_name $reference]"
        }
        lappend arrivals {*}[lmap time [list [mean_clock_arrival $clock] $early $late] {format %.1f $time}]
    }

# an empty parent at the block's outline, with the abstract, the shift model and the parent's
# shift budgets
} elseif {$side eq "parent"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    define_corners $corner
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef build/views/$::env(DESIGN_TOP).lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_liberty build/views/$::env(DESIGN_TOP)_shift_$corner.lib
    read_verilog build/views_work/parent.v
    link_design shale_blc_parent

    set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set outline [list 0 0 [expr {[$master getWidth] / double($scale)}] [expr {[$master getHeight] / double($scale)}]]
    initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
    place_inst -name u_blc -location {0 0} -status FIXED

    # The parent's shift files take their virtual clock latency from the functional model, so
    # the shift model's own clock tree path is printed beside it.
    set sdc_file build/views/$::env(DESIGN_TOP)_shift_$corner.sdc
    if {[info exists ::env(VIEW_SDC)]} {
        set sdc_file $::env(VIEW_SDC)
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set channel [open $sdc_file]
    set sdc_text [read $channel]
    close $channel
    foreach clock {clk ring_clk} {
        with_output_to_variable text {
            report_clock_latency -include_internal_latency -clock $clock -digits 3
        }
        if {![regexp {rise -> rise\n.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n} $text -> early late]} {
            error "views_shift_check: no clock tree path of $clock in $::env(DESIGN_TOP)_shift_$corner.lib"
        }
        set latency {}
        foreach bound {min max} {
            set pattern [format {set_clock_latency -%s ([-\d.]+) \[get_clocks \{%s_io\}\]} $bound $clock]
            if {[regexp $pattern $sdc_text -> value]} {
                lappend latency [format %.1f $value]
            } else {
                lappend latency none
            }
        }
        puts [format "views_shift_check: %s insertion at %s %.1f to %.1f ps in the shift model, %s to %s ps in %s" \
            $clock [string toupper $corner] $early $late {*}$latency [file tail $sdc_file]]
    }
    set arrivals [lrepeat 6 -]
} else {
    error "views_shift_check: VIEW_SIDE must be block or parent, not $side"
}

# port groups by interface and direction, clocks left out
set groups {}
foreach {way ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
        regsub {\[\d+\]$} [get_full_name $port] {} name
        regexp {^([sm]_axis|ring|scan)_} $name -> name
        dict lappend groups [list $name $way] $port
    }
}

proc worst_slack {direction ports delay} {
    set worst ""
    foreach end [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return -
    }
    format %.1f $worst
}

set channel [open $table_file w]
puts $channel [join [list arrivals {*}$arrivals] \t]
dict for {key ports} $groups {
    lassign $key name way
    set direction [expr {$way eq "in" ? "from" : "to"}]
    set setup [worst_slack $direction $ports max]
    set hold [worst_slack $direction $ports min]
    puts "views_shift_check: $side $corner $name $way setup $setup hold $hold"
    puts $channel [join [list $name $way $setup $hold] \t]
}
close $channel
