# ECO on the routed layout: setup and hold repair on extracted wires, then the changed nets routed again

source flow/scripts/common.tcl
open_stage 5_2_route 1

# Hold, and setup where a level asks for it, are repaired on the extracted wires of the routed
# stage, which extract.tcl reads from its DEF as sign-off does. Setup goes first, so that hold
# repair has the last word.
set eco_setup [expr { [info exists eco_setup] ? $eco_setup : 0 }]
set eco_setup_margin [expr { [info exists eco_setup_margin] ? $eco_setup_margin : 0.0 }]
if { $eco_hold || $eco_setup } {
  read_spef $build/5_2_route.spef
  report_stage 5_3_eco_before extracted

  # Every net whose pins, or whose cells' places or masters, change loses its wires below.
  set block [ord::get_db_block]
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  proc net_pins { net } {
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  run_hook pre_eco

  global_route -start_incremental
  # Setup repair sizes cells down as well, which left four pins over the slew limit (run l), so
  # slew and capacitance are mended after it. A second round of sizing follows the hold buffers.
  if { $eco_setup } {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if { $eco_hold } {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  }
  if { $eco_setup } {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if { $eco_hold } {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
    }
  }
  detailed_placement
  check_placement

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] } {
      continue
    }
    dict set changed $name 1
  }
  set touched 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set redo [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] }]
    if { !$redo } {
      foreach pin [$net getITerms] {
        if { [dict exists $changed [[$pin getInst] getName]] } {
          set redo 1
          break
        }
      }
    }
    if { $redo } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: [dict size $changed] cells new, moved or resized, $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # A marker left beside a lane's edge stayed where only its own net was routed again, so each
  # round takes up every wire near the markers, from further around in the second.
  proc markers { file } {
    set found {}
    set in [open $file]
    while { [gets $in line] >= 0 } {
      if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1] } {
        lappend found [list $x0 $y0 $x1 $y1]
      }
    }
    close $in
    return $found
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach { round reach } { 1 3.0 2 10.0 } {
    set boxes [markers $reports/5_3_eco_drc.rpt]
    if { ![llength $boxes] } {
      break
    }
    global_route -start_incremental
    set cleared 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if { [$net isSpecial] || [$net getSigType] eq "CLOCK" || $wire eq "NULL" } {
        continue
      }
      set box [$wire getBBox]
      foreach marker $boxes {
        lassign [lmap value $marker { expr { round($value * $dbu) } }] x0 y0 x1 y1
        set margin [expr { round($reach * $dbu) }]
        if { [$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
             [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin } {
          odb::dbWire_destroy $wire
          incr cleared
          break
        }
      }
    }
    puts "eco: round $round, [llength $boxes] markers left, $cleared nets within $reach um routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
}

run_hook post_eco
save_stage 5_3_eco 1
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build/5_3_eco.v
