# Views of a hardened level for the level above: abstract, timing model of one corner, netlist

source flow/scripts/common.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session: with several loaded, every model takes the slow clock-to-output.
load_libraries [list $corner]
read_db $build/6_final.odb

# The models are written without the driving cells of the constraints, which would otherwise
# count the clock port's driver into every arc. The lane's constraints leave them out under
# SDC_NO_DRIVERS, and the top's, which always set them, have them skipped while they are read.
set ::env(SDC_NO_DRIVERS) 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
load_constraints 1
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
read_spef $build/6_final.spef

write_timing_model -corner $corner -library_name ${top_module}_$corner \
  -cell_name $top_module $views/${top_module}_[dict get { slow ss typical tt fast ff } $corner].lib

if { $corner eq "typical" } {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
  write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $views/$top_module.v
  file copy -force $build/6_final.spef $views/${top_module}_nom.spef
}
run_hook views
