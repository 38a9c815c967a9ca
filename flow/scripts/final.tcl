# Final: fill, checks and the layout files

source flow/scripts/common.tcl
# the last ECO round's layout: ECO_ROUNDS comes from the level's make file (default one round)
set eco_rounds [expr { [info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne "" ? $::env(ECO_ROUNDS) : 1 }]
open_stage [lindex { 5_3_eco 5_4_eco2 5_5_eco3 5_6_eco4 } [expr { $eco_rounds - 1 }]] 1

run_hook pre_final

# fill
filler_placement $fill_cells
global_connect
check_placement

# DRC of the router's own checker, from scratch
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# layout files
save_stage 6_final 1
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build/6_final.v
