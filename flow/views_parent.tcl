set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef build/views/shale_blc.lef

# parent netlist, each signal pin of the block tied to a parent port of the same name
set widths {}
set directions {}
foreach mterm [[[ord::get_db] findMaster shale_blc] getMTerms] {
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
puts $channel "    shale_blc u_blc (\n[join $connections ",\n"]\n    );\n\nendmodule"
close $channel

# a library gives the session the units in which the constraints are read
read_liberty build/views/shale_blc_ss.lib
read_verilog build/views_work/parent.v
link_design shale_blc_parent

# the budgets are read as before the clock tree, so each port delay refers to the clock edge at
# the port and not to a register inside, and the design-wide derates stay, since the model has none
foreach mode {func shift} {
    read_sdc build/views_work/${mode}_model.sdc
    write_sdc build/views_work/shale_blc_$mode.sdc
    link_design shale_blc_parent
}
