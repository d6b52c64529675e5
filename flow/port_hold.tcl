# hold slack at FF of every functional data port of the final database, for a later release to keep
# PORT_HOLD_OUT: the file to write, one "port slack_ps" a line
source flow/setup.tcl
load_design final
set ::clock_tree_built 1
read_spef build/final.spef
load_constraints
set out [open $::env(PORT_HOLD_OUT) w]
puts $out "# hold slack at FF in ps of each functional data port, from [file normalize build/final.odb]"
set count 0
foreach port [concat $clk_inputs $clk_outputs $ring_inputs $ring_outputs] {
    set slack [get_property $port slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "port_hold: no hold slack at [get_full_name $port]"
    }
    puts $out [format "%s %.2f" [get_full_name $port] $slack]
    incr count
}
close $out
puts "port_hold: $count ports written"
