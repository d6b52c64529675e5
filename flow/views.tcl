set_thread_count 4
source flow/views_block.tcl

# clocks propagated through the built tree, so the arcs carry the insertion delay
set ::clock_tree_built 1
read_sdc build/views_work/func_model.sdc
set_propagated_clock [all_clocks]

set start [clock milliseconds]
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) build/views_work/$::env(DESIGN_TOP)_$corner.lib
puts [format "views: Liberty at %s written in %.1f s" $tag [expr {([clock milliseconds] - $start) / 1000.0}]]
