name,figure,value
dcoh,bench_cycles,4099
dcoh,bench_lines_per_cycle_L128,0.361
dcoh,bench_lines_per_cycle_L72,0.634
dcoh,bench_lines_per_cycle_L96,0.48
dcoh,bench_one_line_interval,21
dcoh,bench_window_end_ns,2596.7
dcoh,bench_window_start_ns,818.7
dcoh,bench_write_gbps,64
dcoh,cell_area_um2,8432.26
dcoh,core_area_um2,20831.9
dcoh,die_area_um2,21499.1
dcoh,excepted_endpoints,1152
dcoh,exceptions,18
dcoh,hold_slack_ns,0.016315
dcoh,max_delays_ns,0.8889
dcoh,period_ns,0.8889
dcoh,power_mw,85.3015
dcoh,setup_slack_ns,0.038593
dcoh,synth_cells,48384
dcoh,timed_endpoints,70267
dcoh,wire_length_um,391455
dcoh_1250,bench_cycles,4542
dcoh_1250,bench_lines_per_cycle_L128,0.346
dcoh_1250,bench_lines_per_cycle_L72,0.627
dcoh_1250,bench_lines_per_cycle_L96,0.482
dcoh_1250,bench_one_line_interval,21
dcoh_1250,bench_window_end_ns,2595.7
dcoh_1250,bench_window_start_ns,817.7
dcoh_1250,bench_write_gbps,64
dcoh_1250,cell_area_um2,8455.93
dcoh_1250,core_area_um2,20831.9
dcoh_1250,die_area_um2,21499.1
dcoh_1250,excepted_endpoints,1196
dcoh_1250,exceptions,12
dcoh_1250,hold_slack_ns,0.008083
dcoh_1250,max_delays_ns,1.4
dcoh_1250,period_ns,0.8
dcoh_1250,power_mw,91.0603
dcoh_1250,setup_slack_ns,0.012384
dcoh_1250,synth_cells,49029
dcoh_1250,timed_endpoints,70288
dcoh_1250,wire_length_um,390617
dcoh_1250_eco3,bench_cycles,4542
dcoh_1250_eco3,bench_lines_per_cycle_L128,0.346
dcoh_1250_eco3,bench_lines_per_cycle_L72,0.627
dcoh_1250_eco3,bench_lines_per_cycle_L96,0.482
dcoh_1250_eco3,bench_one_line_interval,21
dcoh_1250_eco3,bench_window_end_ns,2595.7
dcoh_1250_eco3,bench_window_start_ns,817.7
dcoh_1250_eco3,bench_write_gbps,64
dcoh_1250_eco3,cell_area_um2,8443.29
dcoh_1250_eco3,core_area_um2,20831.9
dcoh_1250_eco3,die_area_um2,21499.1
dcoh_1250_eco3,excepted_endpoints,1196
dcoh_1250_eco3,exceptions,12
dcoh_1250_eco3,hold_slack_ns,0.007936
dcoh_1250_eco3,max_delays_ns,1.4
dcoh_1250_eco3,period_ns,0.8
dcoh_1250_eco3,power_mw,90.9126
dcoh_1250_eco3,setup_slack_ns,0.004929
dcoh_1250_eco3,synth_cells,49375
dcoh_1250_eco3,timed_endpoints,70576
dcoh_1250_eco3,wire_length_um,390204
dcoh_compact,bench_cycles,4099
dcoh_compact,bench_lines_per_cycle_L128,0.361
dcoh_compact,bench_lines_per_cycle_L72,0.634
dcoh_compact,bench_lines_per_cycle_L96,0.48
dcoh_compact,bench_one_line_interval,21
dcoh_compact,bench_window_end_ns,2596.7
dcoh_compact,bench_window_start_ns,818.7
dcoh_compact,bench_write_gbps,64
dcoh_compact,cell_area_um2,8416.09
dcoh_compact,core_area_um2,17353.3
dcoh_compact,die_area_um2,17962.7
dcoh_compact,excepted_endpoints,1164
dcoh_compact,exceptions,19
dcoh_compact,hold_slack_ns,0.005603
dcoh_compact,max_delays_ns,0.8889
dcoh_compact,period_ns,0.8889
dcoh_compact,power_mw,85.0557
dcoh_compact,setup_slack_ns,0.050834
dcoh_compact,synth_cells,48481
dcoh_compact,timed_endpoints,70288
dcoh_compact,wire_length_um,403097
dcoh_compact_eco2,bench_cycles,4099
dcoh_compact_eco2,bench_lines_per_cycle_L128,0.361
dcoh_compact_eco2,bench_lines_per_cycle_L72,0.634
dcoh_compact_eco2,bench_lines_per_cycle_L96,0.48
dcoh_compact_eco2,bench_one_line_interval,21
dcoh_compact_eco2,bench_window_end_ns,2596.7
dcoh_compact_eco2,bench_window_start_ns,818.7
dcoh_compact_eco2,bench_write_gbps,64
dcoh_compact_eco2,cell_area_um2,8416.09
dcoh_compact_eco2,core_area_um2,17353.3
dcoh_compact_eco2,die_area_um2,17962.7
dcoh_compact_eco2,excepted_endpoints,1164
dcoh_compact_eco2,exceptions,19
dcoh_compact_eco2,hold_slack_ns,0.005581
dcoh_compact_eco2,max_delays_ns,0.8889
dcoh_compact_eco2,period_ns,0.8889
dcoh_compact_eco2,power_mw,85.0557
dcoh_compact_eco2,setup_slack_ns,0.050833
dcoh_compact_eco2,synth_cells,48514
dcoh_compact_eco2,timed_endpoints,70284
dcoh_compact_eco2,wire_length_um,403108
dcoh_compact_eco3,bench_cycles,4099
dcoh_compact_eco3,bench_lines_per_cycle_L128,0.361
dcoh_compact_eco3,bench_lines_per_cycle_L72,0.634
dcoh_compact_eco3,bench_lines_per_cycle_L96,0.48
dcoh_compact_eco3,bench_one_line_interval,21
dcoh_compact_eco3,bench_window_end_ns,2596.7
dcoh_compact_eco3,bench_window_start_ns,818.7
dcoh_compact_eco3,bench_write_gbps,64
dcoh_compact_eco3,cell_area_um2,8587.52
dcoh_compact_eco3,core_area_um2,17353.3
dcoh_compact_eco3,die_area_um2,17962.7
dcoh_compact_eco3,excepted_endpoints,1164
dcoh_compact_eco3,exceptions,19
dcoh_compact_eco3,hold_slack_ns,0.016359
dcoh_compact_eco3,max_delays_ns,0.8889
dcoh_compact_eco3,period_ns,0.8889
dcoh_compact_eco3,power_mw,85.1758
dcoh_compact_eco3,setup_slack_ns,0.04175
dcoh_compact_eco3,synth_cells,49038
dcoh_compact_eco3,timed_endpoints,70572
dcoh_compact_eco3,wire_length_um,405226
dcoh_eco1,bench_cycles,4099
dcoh_eco1,bench_lines_per_cycle_L128,0.361
dcoh_eco1,bench_lines_per_cycle_L72,0.634
dcoh_eco1,bench_lines_per_cycle_L96,0.48
dcoh_eco1,bench_one_line_interval,21
dcoh_eco1,bench_window_end_ns,2596.7
dcoh_eco1,bench_window_start_ns,818.7
dcoh_eco1,bench_write_gbps,64
dcoh_eco1,cell_area_um2,8434.17
dcoh_eco1,core_area_um2,20831.9
dcoh_eco1,die_area_um2,21499.1
dcoh_eco1,excepted_endpoints,1164
dcoh_eco1,exceptions,18
dcoh_eco1,hold_slack_ns,0.016039
dcoh_eco1,max_delays_ns,0.8889
dcoh_eco1,period_ns,0.8889
dcoh_eco1,power_mw,85.3031
dcoh_eco1,setup_slack_ns,0.038593
dcoh_eco1,synth_cells,48481
dcoh_eco1,timed_endpoints,70288
dcoh_eco1,wire_length_um,391557
dcoh_eco3,bench_cycles,4099
dcoh_eco3,bench_lines_per_cycle_L128,0.361
dcoh_eco3,bench_lines_per_cycle_L72,0.634
dcoh_eco3,bench_lines_per_cycle_L96,0.48
dcoh_eco3,bench_one_line_interval,21
dcoh_eco3,bench_window_end_ns,2596.7
dcoh_eco3,bench_window_start_ns,818.7
dcoh_eco3,bench_write_gbps,64
dcoh_eco3,cell_area_um2,8493.91
dcoh_eco3,core_area_um2,20831.9
dcoh_eco3,die_area_um2,21499.1
dcoh_eco3,excepted_endpoints,1164
dcoh_eco3,exceptions,18
dcoh_eco3,hold_slack_ns,0.010386
dcoh_eco3,max_delays_ns,0.8889
dcoh_eco3,period_ns,0.8889
dcoh_eco3,power_mw,85.4596
dcoh_eco3,setup_slack_ns,0.044325
dcoh_eco3,synth_cells,49032
dcoh_eco3,timed_endpoints,70576
dcoh_eco3,wire_length_um,395736
