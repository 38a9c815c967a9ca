name,figure,value
rfc_lane,bench_cycles,6617
rfc_lane,bench_ingress_efficiency,1
rfc_lane,bench_split_threshold,44
rfc_lane,bench_window_commits,118
rfc_lane,bench_window_cycles,4206
rfc_lane,bench_window_end_ns,3794.1
rfc_lane,bench_window_ready_low,118
rfc_lane,bench_window_start_ns,934
rfc_lane,cell_area_um2,7507.56
rfc_lane,core_area_um2,29113.2
rfc_lane,die_area_um2,29282
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.010257
rfc_lane,period_ns,0.68
rfc_lane,power_mw,110.536
rfc_lane,setup_slack_ns,0.019279
rfc_lane,synth_cells,37021
rfc_lane,timed_endpoints,39218
rfc_lane,wire_length_um,404857
rfc_top,bench_cycles,6617
rfc_top,bench_ingress_efficiency,1
rfc_top,bench_split_threshold,44
rfc_top,bench_window_commits,118
rfc_top,bench_window_cycles,4206
rfc_top,bench_window_end_ns,3794.1
rfc_top,bench_window_ready_low,118
rfc_top,bench_window_start_ns,934
rfc_top,cell_area_um2,20546.4
rfc_top,core_area_um2,508133
rfc_top,die_area_um2,508133
rfc_top,excepted_endpoints,34053
rfc_top,exceptions,13
rfc_top,hold_slack_ns,0.003672
rfc_top,max_delays_ns,0.68
rfc_top,period_ns,0.68
rfc_top,power_mw,1006.65
rfc_top,setup_slack_ns,0.0078
rfc_top,synth_cells,65504
rfc_top,timed_endpoints,108913
rfc_top,wire_length_um,2.89311e+06
