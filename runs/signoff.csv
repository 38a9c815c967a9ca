name,figure,value
rfc_lane,bench_cycles,6433
rfc_lane,bench_ingress_efficiency,1
rfc_lane,bench_window_end_ns,3794.1
rfc_lane,bench_window_start_ns,934
rfc_lane,cell_area_um2,7351.22
rfc_lane,core_area_um2,29113.2
rfc_lane,die_area_um2,29282
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.008883
rfc_lane,period_ns,0.68
rfc_lane,power_mw,111.557
rfc_lane,setup_slack_ns,0.02922
rfc_lane,synth_cells,37073
rfc_lane,timed_endpoints,39182
rfc_lane,wire_length_um,413703
