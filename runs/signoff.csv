name,figure,value
rfc_lane,bench_cycles,6657
rfc_lane,bench_ingress_efficiency,1
rfc_lane,bench_split_threshold,44
rfc_lane,bench_window_commits,118
rfc_lane,bench_window_cycles,4206
rfc_lane,bench_window_end_ns,3794.1
rfc_lane,bench_window_ready_low,118
rfc_lane,bench_window_start_ns,934
rfc_lane,cell_area_um2,7582.33
rfc_lane,core_area_um2,29113.2
rfc_lane,die_area_um2,29282
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.009722
rfc_lane,period_ns,0.68
rfc_lane,power_mw,109.814
rfc_lane,setup_slack_ns,0.005076
rfc_lane,synth_cells,38408
rfc_lane,timed_endpoints,39274
rfc_lane,wire_length_um,413060
rfc_top,bench_cycles,6657
rfc_top,bench_ingress_efficiency,1
rfc_top,bench_split_threshold,44
rfc_top,bench_window_commits,118
rfc_top,bench_window_cycles,4206
rfc_top,bench_window_end_ns,3794.1
rfc_top,bench_window_ready_low,118
rfc_top,bench_window_start_ns,934
rfc_top,cell_area_um2,19898.8
rfc_top,core_area_um2,508133
rfc_top,die_area_um2,508133
rfc_top,excepted_endpoints,34053
rfc_top,exceptions,13
rfc_top,hold_slack_ns,0.001578
rfc_top,max_delays_ns,0.68
rfc_top,period_ns,0.68
rfc_top,power_mw,1000.93
rfc_top,setup_slack_ns,0.004733
rfc_top,synth_cells,65504
rfc_top,timed_endpoints,108913
rfc_top,wire_length_um,2.8731e+06
