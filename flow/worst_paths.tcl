source flow/setup.tcl
load_design final
set ::clock_tree_built 1
read_spef build/final.spef
file mkdir build/paths

# five worst setup paths at SS and hold paths at FF in each mode
foreach mode {func shift} {
    if {$mode eq "func"} {
        load_constraints
    } else {
        use_shift_constraints
    }
    foreach {check corner} {max ss min ff} {
        with_output_to_variable text {
            report_checks -path_delay $check -corner $corner -group_path_count 5 -endpoint_path_count 1 \
                -format json -digits 3
        }
        set file [open build/paths/${mode}_${check}.json w]
        puts $file $text
        close $file
    }
}
