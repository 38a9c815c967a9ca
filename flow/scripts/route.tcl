# Detailed route

source flow/scripts/common.tcl
open_stage 5_1_grt 1

run_hook pre_detail_route

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt

run_hook post_route
save_stage 5_2_route 1
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build/5_2_route.v
