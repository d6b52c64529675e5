set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef build/views/$::env(DESIGN_TOP).lef

# parent netlist, each signal pin of the block tied to a parent port of the same name
set widths {}
set directions {}
foreach mterm [[[ord::get_db] findMaster $::env(DESIGN_TOP)] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set width 0
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}
set ports {}
set connections {}
foreach name [lsort [dict keys $widths]] {
    set width [dict get $widths $name]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports "    [dict get $directions $name] $range$name"
    lappend connections "        .$name\($name\)"
}
set channel [open build/views_work/parent.v w]
puts $channel "module shale_blc_parent (\n[join $ports ",\n"]\n);\n"
puts $channel "    $::env(DESIGN_TOP) u_blc (\n[join $connections ",\n"]\n    );\n\nendmodule"
close $channel

# the model at every corner
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner build/views/$::env(DESIGN_TOP)_$corner.lib
}
read_verilog build/views_work/parent.v
link_design shale_blc_parent

# constraints as read before the tree, with the design-wide derates, since the model has none
foreach mode {func shift} {
    read_sdc build/views_work/${mode}_model.sdc
    write_sdc build/views_work/${mode}_pins.sdc
    link_design shale_blc_parent
}

# earliest and latest sink of each clock in the model
read_sdc build/views_work/func_model.sdc
set insertion {}
foreach corner $corners {
    foreach clock {clk ring_clk} {
        with_output_to_variable text {
            report_clock_latency -include_internal_latency -scene $corner -clock $clock -digits 3
        }
        if {![regexp {rise -> rise\n.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n} $text -> early late]} {
            error "views_parent: no clock tree path of $clock in $::env(DESIGN_TOP)_$corner.lib"
        }
        dict set insertion $corner $clock [list $early $late]
        puts [format "views_parent: %s insertion at %s %.1f to %.1f ps" $clock [string toupper $corner] $early $late]
    }
}
link_design shale_blc_parent

# The budgets refer to the mean clock arrival at the block's registers, to which the neighbours'
# port flops are balanced. Each port delay therefore moves to a virtual clock beside its clock,
# with the model's earliest and latest sink as latency, and the exceptions cover both clocks.
foreach mode {func shift} {
    set channel [open build/views_work/${mode}_pins.sdc]
    set commands [split [string map [list "\\\n" ""] [read $channel]] \n]
    close $channel
    foreach corner $corners {
        set lines {}
        foreach line $commands {
            if {[regexp {^create_clock -name (\S+) (.*) \[get_ports } $line -> clock options]} {
                lassign [dict get $insertion $corner $clock] early late
                lappend lines $line "create_clock -name ${clock}_io $options" \
                    "set_clock_latency -min $early \[get_clocks {${clock}_io}\]" \
                    "set_clock_latency -max $late \[get_clocks {${clock}_io}\]"
            } elseif {[regexp {^(set_clock_uncertainty -(?:setup|hold) \S+) (\S+)$} $line -> command clock]} {
                lappend lines $line "$command ${clock}_io"
            } elseif {[regexp {^set_(input|output)_delay } $line]} {
                lappend lines [regsub -- {-clock \[get_clocks \{(\S+)\}\]} $line {-clock [get_clocks {\1_io}]}]
            } else {
                lappend lines [regsub -all {\[get_clocks \{(\S+)\}\]} $line {[get_clocks {\1 \1_io}]}]
            }
        }
        set channel [open build/views_work/${mode}_${corner}_io.sdc w]
        puts $channel [join $lines \n]
        close $channel

        # read back through the timer
        read_sdc build/views_work/${mode}_${corner}_io.sdc
        write_sdc build/views_work/$::env(DESIGN_TOP)_${mode}_$corner.sdc
        link_design shale_blc_parent
    }
}
