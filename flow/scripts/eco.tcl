# ECO on the routed layout: hold repair on extracted wires, then the changed nets routed again

source flow/scripts/common.tcl
open_stage 5_2_route 1

run_hook pre_eco

if { $eco_hold } {
  # Repair reads the extracted wires through a SPEF file, as sign-off does.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/5_3_eco_before.spef
  read_spef $build/5_3_eco_before.spef
  report_stage 5_3_eco_before extracted

  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement

  # Nets of new or moved cells lose their wires, so that the router takes them up again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] } {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

run_hook post_eco
save_stage 5_3_eco 1
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build/5_3_eco.v
