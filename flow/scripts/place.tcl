# Placement: scan order, ports, design rules and setup repair before the tree

source flow/scripts/common.tcl
open_stage 2_floorplan

# first placement, which orders the scan chains
global_placement -skip_io -density $place_density -random_seed $place_seed
if { $scan_chains > 0 } {
  source flow/scripts/scan_stitch.tcl
}
run_hook post_global_place

# timing-driven placement of the stitched netlist
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  {*}$place_options
estimate_parasitics -placement

# ports and design rules
buffer_ports -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
detailed_placement
estimate_parasitics -placement
report_stage 3_1_place_rules

# setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

run_hook post_place
report_stage 3_place
save_stage 3_place 1
