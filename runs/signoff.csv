name,figure,value
rfc_lane,bench_cycles,6657
rfc_lane,bench_ingress_efficiency,1
rfc_lane,bench_split_threshold,44
rfc_lane,bench_window_commits,118
rfc_lane,bench_window_cycles,4206
rfc_lane,bench_window_end_ns,3794.1
rfc_lane,bench_window_ready_low,118
rfc_lane,bench_window_start_ns,934
rfc_lane,cell_area_um2,7480.91
rfc_lane,core_area_um2,29113.2
rfc_lane,die_area_um2,29282
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.008453
rfc_lane,period_ns,0.68
rfc_lane,power_mw,110.036
rfc_lane,setup_slack_ns,0.023163
rfc_lane,synth_cells,37630
rfc_lane,timed_endpoints,39182
rfc_lane,wire_length_um,421494
rfc_top,bench_cycles,6689
rfc_top,bench_ingress_efficiency,1
rfc_top,bench_split_threshold,44
rfc_top,bench_window_commits,118
rfc_top,bench_window_cycles,4206
rfc_top,bench_window_end_ns,3794.1
rfc_top,bench_window_ready_low,118
rfc_top,bench_window_start_ns,934
rfc_top,cell_area_um2,20060.5
rfc_top,core_area_um2,508133
rfc_top,die_area_um2,508133
rfc_top,excepted_endpoints,33949
rfc_top,exceptions,13
rfc_top,hold_slack_ns,0.00485
rfc_top,max_delays_ns,0.68
rfc_top,period_ns,0.68
rfc_top,power_mw,1003.28
rfc_top,setup_slack_ns,0.003741
rfc_top,synth_cells,63870
rfc_top,timed_endpoints,108601
rfc_top,wire_length_um,2.86637e+06
