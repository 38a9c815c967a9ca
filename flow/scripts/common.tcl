# Set-up common to every stage: settings, kit files, corners and stage files

set level $::env(LEVEL)
set build $::env(BUILD)/$level
set logs $build/logs
set reports $build/reports
file mkdir $build $logs $reports

set kit $::env(FLOW_HOME)/platforms/asap7
set vts {R L SL}
set vt_names {R RVT L LVT SL SLVT}

# kit files
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set cell_gds {}
foreach vt $vts {
  lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

proc cell_libs { corner } {
  set files {}
  foreach vt $::vts {
    set name [dict get $::vt_names $vt]
    foreach { group date } { AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 } {
      lappend files $::kit/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_$date.lib.gz
    }
    lappend files $::kit/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

proc make_kit_tracks {} {
  source $::kit/openRoad/make_tracks.tcl
}

# the router's own commands, behind procedures of the tools' hook file
source $::env(PNR_HOOKS)

# level settings
set macro_masters $::env(LEVEL_MACROS)
set block_lefs {}
set block_libs {}
set place_options {}
set scan_chain_start port
set scan_not_last ""
set hold_margin 0.0
set block_noise_repair 1
set grt_setup_repair 1
set hold_buffer_percent 20
set eco_hold 0
set eco_hold_margin 5.0
set setup_margin 0.0
set estimate_hold_repair 1
source flow/$level/settings.tcl

proc macro_lefs {} {
  lmap master $::macro_masters { file join $::kit lef $master.lef }
}

proc macro_libs {} {
  lmap master $::macro_masters { file join $::kit lib NLDM $master.lib }
}

proc run_hook { name } {
  set file flow/$::level/$name.tcl
  if { [file exists $file] } {
    puts "hook $file"
    uplevel #0 [list source $file]
  }
}

# physical views
proc load_lefs {} {
  read_lef -tech $::tech_lef
  foreach lef $::cell_lefs {
    read_lef -library $lef
  }
  foreach lef [macro_lefs] {
    read_lef -library $lef
  }
  foreach lef $::block_lefs {
    read_lef -library $lef
  }
}

# Setup is judged at the slow corner and hold at the fast one. The macros have a typical view only,
# which serves both corners under the derate of the constraints.
proc load_libraries { { corners { slow fast } } } {
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get { slow SS typical TT fast FF } $corner]
    foreach lib [cell_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [macro_libs] {
      read_liberty -corner $corner $lib
    }

    # A hardened block's view may be missing early on: its pins are then untimed.
    if { [dict exists $::block_libs $corner] && [file exists [dict get $::block_libs $corner]] } {
      read_liberty -corner $corner [dict get $::block_libs $corner]
    }
  }
  set_dont_use $::dont_use_cells
}

# Wire values: the kit's per layer, with clock wires estimated on M5, where the tree is routed.
proc load_wire_rc {} {
  source $::kit/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_constraints { { tree_built 0 } } {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
}

proc open_stage { db { tree_built 0 } } {
  load_libraries
  read_db $::build/$db.odb
  tool_stage_settings
  load_constraints $tree_built
  load_wire_rc
}

proc save_stage { name { def 0 } } {
  write_db $::build/$name.odb
  if { $def } {
    write_def $::build/$name.def
  }
}

# Tie cells whose load the scan edits took away
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set loads 0
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && [$pin getSigType] eq "SIGNAL" } {
        lappend nets $net
        incr loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
      }
    }
    if { $loads == 0 } {
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}

# reports
proc report_stage { name { parasitics placement } } {
  set file $::reports/$name.rpt
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold_wns [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  set area 0.0
  set cells 0
  set slvt 0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $size }]
    } elseif { [$master getType] eq "CORE" && ![string match {DECAP*} [$master getName]] } {
      set area [expr { $area + $size }]
      incr cells
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] / 1e6 }]
  set utilization [expr { 100.0 * ($area + $macros) / $core_area }]

  set out [open $::reports/$name.metrics w]
  puts $out "stage $name"
  puts $out "setup_wns_ps [format %.1f $setup_wns]"
  puts $out "setup_tns_ps [format %.1f $setup_tns]"
  puts $out "hold_wns_ps [format %.1f $hold_wns]"
  puts $out "hold_slow_wns_ps [format %.1f $hold_slow]"
  puts $out "cells $cells"
  puts $out "cell_area_um2 [format %.1f $area]"
  puts $out "macro_area_um2 [format %.1f $macros]"
  puts $out "core_area_um2 [format %.1f $core_area]"
  puts $out "utilization_pct [format %.1f $utilization]"
  puts $out "slvt_pct [format %.1f [expr { 100.0 * $slvt / max(1, $cells) }]]"
  close $out
  puts [format "stage %s: setup WNS %.1f TNS %.1f, hold WNS %.1f (fast) %.1f (slow), %d cells, %.0f um2,\
    utilization %.1f%%, SLVT %.1f%%" $name $setup_wns $setup_tns $hold_wns $hold_slow $cells $area \
    $utilization [expr { 100.0 * $slvt / max(1, $cells) }]]

  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
