# Global route, with repair on the routed estimates

source flow/scripts/common.tcl
open_stage 4_cts 1

run_hook pre_global_route

if {[info exists route_adjustments]} {
  foreach { layer adjustment } $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# A level that does not route yet still goes on, so its overflow and timing are reported.
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_stage 5_1_grt_routed global_routing

# Repairs move and add cells, whose nets are then routed again.
# The few ends that miss on routed wires are mended cell by cell: a repair of all sizes at once
# turned 7,900 cells into SLVT for 32 ends and broke the Vt mix.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if { $grt_setup_repair } {
  tool_repair_setup_routed $setup_margin
}
if { $estimate_hold_repair } {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt -verbose
estimate_parasitics -global_routing

# Each overflowing edge of the routing grid is one entry of the congestion report.
set overflow 0
if { [file exists $reports/5_1_congestion_final.rpt] } {
  set in [open $reports/5_1_congestion_final.rpt]
  set overflow [regexp -all {violation type} [read $in]]
  close $in
}
puts "grt: $overflow overflowing edges"

run_hook post_global_route
report_stage 5_1_grt global_routing
set out [open $reports/5_1_grt.metrics a]
puts $out "overflow $overflow"
close $out
save_stage 5_1_grt
