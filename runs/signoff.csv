name,figure,value
shale_blc,bench_activity_end_ns,145795
shale_blc,bench_activity_start_ns,53291.2
shale_blc,bench_frame_gap_cycles,21
shale_blc,bench_gpixels_per_s,1.0623
shale_blc,bench_latency_cycles,18
shale_blc,cell_area_um2,8760.83
shale_blc,core_area_um2,25057.8
shale_blc,die_area_um2,25765.8
shale_blc,excepted_endpoints,4543
shale_blc,exceptions,7
shale_blc,hold_slack_ns,0.007411
shale_blc,max_delays_ns,0.941
shale_blc,period_ns,0.941
shale_blc,power_mw,61.4028
shale_blc,setup_slack_ns,0.043223
shale_blc,synth_cells,48380
shale_blc,timed_endpoints,43134
shale_blc,wire_length_um,398265
shale_blc_1220,bench_activity_end_ns,127931
shale_blc_1220,bench_activity_start_ns,47321.8
shale_blc_1220,bench_frame_gap_cycles,21
shale_blc_1220,bench_gpixels_per_s,1.219
shale_blc_1220,bench_latency_cycles,18
shale_blc_1220,cell_area_um2,9106.22
shale_blc_1220,core_area_um2,25057.8
shale_blc_1220,die_area_um2,25765.8
shale_blc_1220,excepted_endpoints,4543
shale_blc_1220,exceptions,7
shale_blc_1220,hold_slack_ns,0.006845
shale_blc_1220,max_delays_ns,0.82
shale_blc_1220,period_ns,0.82
shale_blc_1220,power_mw,69.0239
shale_blc_1220,setup_slack_ns,0.05788
shale_blc_1220,synth_cells,50103
shale_blc_1220,timed_endpoints,43134
shale_blc_1220,wire_length_um,403637
shale_blc_cover,bench_activity_end_ns,145795
shale_blc_cover,bench_activity_start_ns,53291.2
shale_blc_cover,bench_frame_gap_cycles,21
shale_blc_cover,bench_gpixels_per_s,1.0623
shale_blc_cover,bench_grid_tail_wait_cycles,1833
shale_blc_cover,bench_latency_cycles,18
shale_blc_cover,bench_window_tail_wait_cycles,1833
shale_blc_cover,cell_area_um2,8816.34
shale_blc_cover,core_area_um2,22529.9
shale_blc_cover,die_area_um2,23201.6
shale_blc_cover,excepted_endpoints,4543
shale_blc_cover,exceptions,7
shale_blc_cover,hold_slack_ns,0.004422
shale_blc_cover,max_delays_ns,0.941
shale_blc_cover,period_ns,0.941
shale_blc_cover,power_mw,51.7899
shale_blc_cover,setup_slack_ns,0.042712
shale_blc_cover,synth_cells,48244
shale_blc_cover,timed_endpoints,42978
shale_blc_cover,wire_length_um,382362
shale_blc_eco1,bench_activity_end_ns,145795
shale_blc_eco1,bench_activity_start_ns,53291.2
shale_blc_eco1,bench_frame_gap_cycles,21
shale_blc_eco1,bench_gpixels_per_s,1.0623
shale_blc_eco1,bench_latency_cycles,18
shale_blc_eco1,cell_area_um2,8760.09
shale_blc_eco1,core_area_um2,25057.8
shale_blc_eco1,die_area_um2,25765.8
shale_blc_eco1,excepted_endpoints,4543
shale_blc_eco1,exceptions,7
shale_blc_eco1,hold_slack_ns,0.007411
shale_blc_eco1,max_delays_ns,0.941
shale_blc_eco1,period_ns,0.941
shale_blc_eco1,power_mw,61.3964
shale_blc_eco1,setup_slack_ns,0.022838
shale_blc_eco1,synth_cells,48871
shale_blc_eco1,timed_endpoints,43134
shale_blc_eco1,wire_length_um,398497
shale_blc_eco2,bench_activity_end_ns,127931
shale_blc_eco2,bench_activity_start_ns,47321.8
shale_blc_eco2,bench_frame_gap_cycles,21
shale_blc_eco2,bench_gpixels_per_s,1.219
shale_blc_eco2,bench_latency_cycles,18
shale_blc_eco2,cell_area_um2,9151.81
shale_blc_eco2,core_area_um2,25057.8
shale_blc_eco2,die_area_um2,25765.8
shale_blc_eco2,excepted_endpoints,4543
shale_blc_eco2,exceptions,7
shale_blc_eco2,hold_slack_ns,0.006988
shale_blc_eco2,max_delays_ns,0.82
shale_blc_eco2,period_ns,0.82
shale_blc_eco2,power_mw,69.4403
shale_blc_eco2,setup_slack_ns,0.039392
shale_blc_eco2,synth_cells,50700
shale_blc_eco2,timed_endpoints,43258
shale_blc_eco2,wire_length_um,406229
shale_blc_order,bench_activity_end_ns,127931
shale_blc_order,bench_activity_start_ns,47321.8
shale_blc_order,bench_frame_gap_cycles,21
shale_blc_order,bench_gpixels_per_s,1.219
shale_blc_order,bench_grid_tail_wait_cycles,2733
shale_blc_order,bench_latency_cycles,18
shale_blc_order,bench_window_tail_wait_cycles,2733
shale_blc_order,cell_area_um2,9174.52
shale_blc_order,core_area_um2,25057.8
shale_blc_order,die_area_um2,25765.8
shale_blc_order,excepted_endpoints,4543
shale_blc_order,exceptions,7
shale_blc_order,hold_slack_ns,0.006561
shale_blc_order,max_delays_ns,0.82
shale_blc_order,period_ns,0.82
shale_blc_order,power_mw,69.0743
shale_blc_order,setup_slack_ns,0.035469
shale_blc_order,synth_cells,50067
shale_blc_order,timed_endpoints,43316
shale_blc_order,wire_length_um,398762
shale_blc_spare,bench_activity_end_ns,127931
shale_blc_spare,bench_activity_start_ns,47321.8
shale_blc_spare,bench_frame_gap_cycles,21
shale_blc_spare,bench_gpixels_per_s,1.219
shale_blc_spare,bench_latency_cycles,18
shale_blc_spare,cell_area_um2,9151.81
shale_blc_spare,core_area_um2,25057.8
shale_blc_spare,die_area_um2,25765.8
shale_blc_spare,excepted_endpoints,4543
shale_blc_spare,exceptions,7
shale_blc_spare,hold_slack_ns,0.006988
shale_blc_spare,max_delays_ns,0.82
shale_blc_spare,period_ns,0.82
shale_blc_spare,power_mw,69.4466
shale_blc_spare,setup_slack_ns,0.039392
shale_blc_spare,synth_cells,50103
shale_blc_spare,timed_endpoints,43258
shale_blc_spare,wire_length_um,406022
