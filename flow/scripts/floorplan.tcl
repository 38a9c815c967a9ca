# Floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/scripts/common.tcl

load_lefs
load_libraries
read_verilog $build/1_synth.v
link_design $top_module
tool_stage_settings
load_constraints

# outline, tracks, macros and pins
source flow/$level/floorplan.tcl
load_wire_rc

# taps
# Rows beside a macro keep a halo so that each short row still starts with a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# Taps and end caps that fell into a blocked gap serve no cell there. A soft blockage keeps its
# rows for repair buffers, and so its taps.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if { $type ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax] } {
      odb::dbInst_destroy $inst
    }
  }
}

# power grid
source flow/$level/pdn.tcl
pdngen
global_connect

run_hook post_floorplan

# scan flops
if { $scan_chains > 0 } {
  source flow/scripts/scan_swap.tcl
}

report_stage 2_floorplan
save_stage 2_floorplan 1
