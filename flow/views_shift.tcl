set_thread_count 4
source flow/views_block.tcl

# The kit's scan flops keep a setup and hold arc on D without a condition, so the data inputs
# keep their arcs with scan_en held at 1, and the arcs come out as in the functional model.
set ::clock_tree_built 1
read_sdc build/views_work/shift_model.sdc
set_propagated_clock [all_clocks]

set start [clock milliseconds]
write_timing_model -library_name $::env(DESIGN_TOP)_shift_$corner -cell_name $::env(DESIGN_TOP) build/views_work/$::env(DESIGN_TOP)_shift_$corner.lib
puts [format "views_shift: Liberty at %s written in %.1f s" $tag [expr {([clock milliseconds] - $start) / 1000.0}]]
