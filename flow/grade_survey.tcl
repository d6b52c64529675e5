# timing of a routed database at another clk period: the worst setup path into every failing
# endpoint at SS in functional mode, with the clock paths, for flow/grade_survey.py
# SURVEY_SDC: the functional constraints at that period; SURVEY_OUT: the folder for the paths
source flow/setup.tcl
load_design final
set ::clock_tree_built 1
read_spef build/final.spef
set sdc_file $::env(SURVEY_SDC)
load_constraints
set out $::env(SURVEY_OUT)
file mkdir $out

report_worst_slack -max -digits 1
report_tns -digits 1
with_output_to_variable text {
    report_checks -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format json -digits 3
}
set file [open $out/failing.json w]
puts $file $text
close $file

# the same database with the low-Vt swap alone, where SWAP_VT is set: the cells that each unit
# takes to reach zero slack without any other change
if {[llength $swap_vt_list]} {
    foreach vt $swap_vt_list {
        read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
    swap_vt survey 0
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
