# ECO on the routed layout: setup and hold repair on extracted wires, then the changed nets routed again
#
# Round 1 starts from the routed stage, and each later round (eco2.tcl to eco4.tcl) from the round
# before, with the extraction of that round's layout, so that it repairs what the rerouting of
# the round before changed.

source flow/scripts/common.tcl
set eco_round [expr { [info exists eco_round] ? $eco_round : 1 }]
set eco_stages { 5_2_route 5_3_eco 5_4_eco2 5_5_eco3 5_6_eco4 }
set eco_from [lindex $eco_stages [expr { $eco_round - 1 }]]
set eco_to [lindex $eco_stages $eco_round]
open_stage $eco_from 1

# Hold, and setup where a level asks for it, are repaired on the extracted wires of the routed
# stage, which extract.tcl reads from its DEF as sign-off does. Setup goes first, so that hold
# repair has the last word.
set eco_setup [expr { [info exists eco_setup] ? $eco_setup : 0 }]
set eco_setup_margin [expr { [info exists eco_setup_margin] ? $eco_setup_margin : 0.0 }]
set eco_launch_sizing [expr { [info exists eco_launch_sizing] ? $eco_launch_sizing : 0 }]
set eco_launch_keep_groups [expr { [info exists eco_launch_keep_groups] ? $eco_launch_keep_groups : {^$} }]
set eco_capture_delay [expr { [info exists eco_capture_delay] ? $eco_capture_delay : 0 }]
set eco_capture_delay_port_window [expr { [info exists eco_capture_delay_port_window] ?
  $eco_capture_delay_port_window : 0.0 }]
set eco_hold_bypass [expr { [info exists eco_hold_bypass] ? $eco_hold_bypass : 0 }]
set eco_hold_flavor [expr { [info exists eco_hold_flavor] ? $eco_hold_flavor : "" }]
set eco_hold_flavor_keep [expr { [info exists eco_hold_flavor_keep] ? $eco_hold_flavor_keep : 3.0 }]
# The last round's clock delays, bypasses and faster hold buffers work on the ends below this
# slack, since that round's own routing moves ends by a few ps: two ingress ends that it left alone
# came out at -0.1 ps (run 14h).
set eco_last_margin [expr { [info exists eco_last_margin] ? $eco_last_margin : 0.0 }]
if { $eco_hold || $eco_setup } {
  read_spef $build/$eco_from.spef
  # The port budgets count from the register nearest the mean clock arrival, which the SDC picks
  # when it is read. Read before the parasitics, it picked one 24 ps late at FF against sign-off's,
  # and the ports' hold read that much better than at sign-off (run 09f: +7.7 ps against -16.7 ps),
  # so the constraints are read again on the extracted wires.
  load_constraints 1
  report_stage ${eco_to}_before extracted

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

  # The hook's clock edits are made once, on the routed stage.
  if { $eco_round == 1 } {
    run_hook pre_eco
    # the clock edits move the mean arrival, so the reference register is picked again
    load_constraints 1
  }

  # Hold buffers that the global-route stage put in on estimated wires can exceed what the
  # extracted wires need: on run 09b, ten buffers stood between lane 1's line outputs and their
  # capture registers, which then met hold at FF by 129 ps and missed setup at SS by 22 ps. Where a
  # path misses setup, the buffers that lie on both its setup path and the hold path of its end are
  # taken out, as long as the hold slack at FF less their delay there keeps the hold margin and
  # 5 ps. Hold repair below mends what the removal costs other ends.
  proc hold_buffers_to_trim { setup_margin hold_keep } {
    set chosen {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set end [get_property $path endpoint]
      set hold_paths [find_timing_paths -path_delay min -corner fast -to $end]
      if { ![llength $hold_paths] } {
        continue
      }
      set hold_path [lindex $hold_paths 0]
      set spare [expr { [get_property $hold_path slack] - $hold_keep }]
      set need [expr { $setup_margin - [get_property $path slack] }]
      # delay of each hold buffer: at FF on the hold path, at SS on the setup path
      set fast {}
      set last 0.0
      set before 0.0
      foreach point [get_property $hold_path points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if { [regexp {^(hold\d+)/A$} $name match inst] } {
          set before $last
        } elseif { [regexp {^(hold\d+)/Y$} $name match inst] } {
          dict set fast $inst [expr { $arrival - $before }]
        }
        set last $arrival
      }
      set slow {}
      set last 0.0
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if { [regexp {^(hold\d+)/A$} $name match inst] } {
          set before $last
        } elseif { [regexp {^(hold\d+)/Y$} $name match inst] && [dict exists $fast $inst] } {
          dict set slow $inst [expr { $arrival - $before }]
        }
        set last $arrival
      }
      set gained 0.0
      dict for { inst delay } $slow {
        if { $gained >= $need || [dict exists $chosen $inst] } {
          continue
        }
        set cost [dict get $fast $inst]
        if { $cost > $spare } {
          break
        }
        set spare [expr { $spare - $cost }]
        set gained [expr { $gained + $delay }]
        dict set chosen $inst 1
      }
    }
    return [dict keys $chosen]
  }
  if { $eco_setup } {
    set trimmed [hold_buffers_to_trim $eco_setup_margin [expr { $eco_hold_margin + 5.0 }]]
    puts "eco: [llength $trimmed] hold buffers taken out of paths that miss setup"
    # remove_buffers strips every buffer when it is given none, so each name is checked first.
    foreach name $trimmed {
      if { [$block findInst $name] eq "NULL" } {
        error "eco: hold buffer $name not found"
      }
    }
    if { [llength $trimmed] } {
      remove_buffers $trimmed
    }
  }

  tool_eco_settings
  # Setup repair sizes cells and adds no buffers. Buffers in round 2 (run 09d) ended as sizing
  # alone did (run 09e).
  set setup_options -skip_buffering

  global_route -start_incremental
  # Setup repair sizes cells down as well, which left four pins over the slew limit (run l), so
  # slew and capacitance are mended after it. A second round of sizing follows the hold buffers.
  if { $eco_setup } {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if { $eco_hold } {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  }
  if { $eco_setup } {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if { $eco_hold } {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
    }
  }
  # Launch clock sizing, in the last round where a level asks for it: an end still within the
  # setup margin after the repairs has the leaf buffer of its launching register made one size
  # larger, which clocks that register earlier. The change stays only where every register on the
  # leaf keeps what the end lacks and 5 ps of setup slack on its own inputs, the worst setup slack
  # gains and no hold check at FF comes to miss; hold repair then restores the hold margin.
  # Registers in the level's port groups keep their leaves, so that the port skew stays as the
  # clock hook left it.
  if { $eco_setup && $eco_launch_sizing && $eco_round == $::env(ECO_ROUNDS) } {
    set larger { BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24 }
    set sized 0
    for { set pass 1 } { $pass <= 2 } { incr pass } {
      set tried {}
      foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
          -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        if { ![regexp {^(.*)/[^/]+$} $start match name] } {
          continue
        }
        set register [$block findInst $name]
        if { $register eq "NULL" || [$register findITerm CLK] eq "NULL" } {
          continue
        }
        set group [$register getGroup]
        if { $group ne "NULL" && [regexp $eco_launch_keep_groups [$group getName]] } {
          continue
        }
        set leaf [[$register findITerm CLK] getNet]
        set driver ""
        foreach pin [$leaf getITerms] {
          if { [$pin isOutputSignal] } {
            set driver [$pin getInst]
          }
        }
        if { $driver eq "" || [dict exists $tried [$driver getName]] } {
          continue
        }
        dict set tried [$driver getName] 1
        if { ![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_\w+)$} [[$driver getMaster] getName] match size vt] ||
             ![dict exists $larger $size] } {
          continue
        }
        # every register on the leaf keeps the miss and 5 ps on its own inputs
        set spare 1e9
        set kept_group 0
        foreach pin [$leaf getITerms] {
          set sink [$pin getInst]
          if { [$pin isOutputSignal] || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]] } {
            continue
          }
          set sink_group [$sink getGroup]
          if { $sink_group ne "NULL" && [regexp $eco_launch_keep_groups [$sink_group getName]] } {
            set kept_group 1
          }
          set spare [expr { min($spare, [get_property [get_pins "[$sink getName]/D"] slack_max]) }]
        }
        if { $kept_group || $spare < $eco_setup_margin - $slack + 5.0 } {
          continue
        }
        set setup_before [worst_slack -max -corner slow]
        set hold_before [worst_slack -min -corner fast]
        set master [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger $size]$vt]
        set setup_after [worst_slack -max -corner slow]
        set hold_after [worst_slack -min -corner fast]
        if { $setup_after > $setup_before + 0.2 && $hold_after >= min($hold_before, 0.0) } {
          incr sized
          puts [format "eco: leaf buffer %s of %s to %s, worst setup %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
            [$driver getName] $name [[$driver getMaster] getName] $setup_before $setup_after $hold_before $hold_after]
        } else {
          $driver swapMaster $master
        }
      }
    }
    puts "eco: $sized leaf buffers of launching registers made larger"
    if { $sized && $eco_hold } {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
    }
  }

  # Capture clock delay, in the last round where a level asks for it: a register or clock gate whose
  # setup still misses after the repairs gets a buffer in front of its clock pin, which clocks it (and
  # a gate's registers) later, and up to four in a chain. A buffer stays only where the end gains, the register's own outputs keep the
  # setup margin, the worst setup slack does not drop and no hold check at FF comes to miss.
  # Registers in the level's port groups keep their clocks, as above, unless the level gives a
  # window: a port register may then be clocked later while its clock arrival, midway between early
  # and late as the port budgets take it, stays within the window of the mean arrival of all
  # registers at SS and at FF. The mean is the one that the level's clock hook wrote before the
  # first round, since only these buffers change the tree afterwards.
  if { $eco_setup && $eco_capture_delay && $eco_round == $::env(ECO_ROUNDS) } {
    set delayed 0
    set count 0
    set port_target {}
    if { $eco_capture_delay_port_window > 0.0 } {
      set in [open $reports/$eco_clock_target_report]
      set found [regexp {target \(mean of all registers, ps\): slow ([-0-9.]+) fast ([-0-9.]+)} [read $in] match \
        target_slow target_fast]
      close $in
      if { !$found } {
        error "eco: no mean clock arrival in $reports/$eco_clock_target_report"
      }
      set port_target [dict create slow $target_slow fast $target_fast]
    }
    proc clock_pin_offset { pin_name target } {
      set worst 0.0
      foreach corner { slow fast } {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 [get_pins $pin_name]
        set text [sta::redirect_string_end]
        if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late] } {
          return 1e9
        }
        set offset [expr { ($early + $late) / 2.0 - [dict get $target $corner] }]
        if { abs($offset) > abs($worst) } {
          set worst $offset
        }
      }
      return $worst
    }
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $eco_last_margin] {
      set end [get_full_name [get_property $path endpoint]]
      if { ![regexp {^(.*)/(?:D|ENA)$} $end match name] } {
        continue
      }
      set register [$block findInst $name]
      if { $register eq "NULL" || [$register findITerm CLK] eq "NULL" } {
        continue
      }
      set group [$register getGroup]
      set port_register [expr { $group ne "NULL" && [regexp $eco_launch_keep_groups [$group getName]] }]
      if { $port_register && ![dict size $port_target] } {
        continue
      }
      set output [get_pins -quiet [list $name/QN $name/Q]]
      set clock_pin [$register findITerm CLK]
      lassign [$register getLocation] x y
      for { set step 0 } { $step < 4 } { incr step } {
        set end_before [get_property [get_pins $end] slack_max]
        if { $end_before >= $eco_last_margin } {
          break
        }
        set setup_before [worst_slack -max -corner slow]
        set hold_before [worst_slack -min -corner fast]
        while { [$block findInst capture_clock_delay_$count] ne "NULL" } {
          incr count
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_capture_delay_buffer] \
          capture_clock_delay_$count]
        set clock_net [$clock_pin getNet]
        set later [odb::dbNet_create $block capture_clock_delay_${count}_out]
        $later setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $later
        $clock_pin disconnect
        $clock_pin connect $later
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set end_after [get_property [get_pins $end] slack_max]
        set output_after [expr { [llength $output] ? [get_property $output slack_max] : 1e9 }]
        set setup_after [worst_slack -max -corner slow]
        set hold_after [worst_slack -min -corner fast]
        set offset_after [expr { $port_register ? [clock_pin_offset $name/CLK $port_target] : 0.0 }]
        if { $end_after > $end_before + 0.2 && $output_after >= $eco_setup_margin &&
             $setup_after >= $setup_before && $hold_after >= min($hold_before, 0.0) &&
             abs($offset_after) <= $eco_capture_delay_port_window } {
          incr delayed
          puts [format "eco: clock of %s delayed by %s, its setup %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
            $name capture_clock_delay_$count $end_before $end_after $hold_before $hold_after]
        } else {
          $clock_pin disconnect
          $clock_pin connect $clock_net
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $later
          break
        }
      }
    }
    puts "eco: $delayed clock delay buffers in front of capturing registers"
    # With the ends that sizing could not reach moved, sizing goes on with the rest: it changed no
    # cell while the worst end missed by 54 ps, and closed most of the others once it missed by 36
    # (run 13a).
    if { $delayed } {
      repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
      repair_design -slew_margin $slew_margin -cap_margin $cap_margin
      if { $eco_hold } {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
      }
    }
  }

  # Hold buffers bypassed, in the last round where a level asks for it: hold repair puts its buffers
  # where the ends of a net need them, and the other ends on that net carry them too. An end that
  # still misses setup and is driven by a hold buffer is moved to the buffer's input, and on up the
  # chain, while its hold slack at FF keeps the hold margin and 5 ps, its setup gains and no other
  # hold check at FF comes to miss.
  if { $eco_setup && $eco_hold_bypass && $eco_round == $::env(ECO_ROUNDS) } {
    set bypassed 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $eco_last_margin] {
      set end [get_full_name [get_property $path endpoint]]
      if { ![regexp {^(.*)/([^/]+)$} $end match name pin_name] } {
        continue
      }
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set pin [$inst findITerm $pin_name]
      while { 1 } {
        set net [$pin getNet]
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          }
        }
        if { $driver eq "" || ![regexp {^hold\d+$} [$driver getName]] } {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        set setup_before [get_property [get_pins $end] slack_max]
        set hold_before [worst_slack -min -corner fast]
        $pin disconnect
        $pin connect $upstream
        set setup_after [get_property [get_pins $end] slack_max]
        set hold_after [worst_slack -min -corner fast]
        set end_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $end]] 0] slack]
        if { $setup_after > $setup_before + 0.2 && $end_hold >= $eco_hold_margin + 5.0 &&
             $hold_after >= min($hold_before, 0.0) } {
          incr bypassed
          puts [format "eco: %s moved ahead of %s, its setup %.1f to %.1f ps, its hold at FF %.1f ps" \
            $end [$driver getName] $setup_before $setup_after $end_hold]
        } else {
          $pin disconnect
          $pin connect $net
          break
        }
      }
    }
    puts "eco: $bypassed hold buffers bypassed by ends that miss setup"
  }

  # Hold buffers of a faster flavor, in the last round where a level asks for it: hold repair takes
  # RVT buffers, whose delay grows about 2.5 times from FF to SS, against about 1.6 times for the
  # clock tree's LVT cells, so a port path that needs them at FF can miss setup at SS. The hold
  # buffers on the path of an end that still misses setup are swapped to the level's flavor one at
  # a time, nearest the end first, where its setup gains, its own hold slack at FF keeps
  # eco_hold_flavor_keep and no hold check at FF comes below that or its value before. The cells
  # keep their footprint.
  if { $eco_setup && $eco_hold_flavor ne "" && $eco_round == $::env(ECO_ROUNDS) } {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $eco_last_margin] {
      set end [get_full_name [get_property $path endpoint]]
      set buffers {}
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if { [regexp {^(hold\d+)/Y$} $pin_name match name] } {
          set buffers [linsert $buffers 0 [$block findInst $name]]
        }
      }
      foreach buffer $buffers {
        set master [[$buffer getMaster] getName]
        if { ![regsub {_ASAP7_75t_R$} $master "_ASAP7_75t_$eco_hold_flavor" faster] } {
          continue
        }
        set setup_before [get_property [get_pins $end] slack_max]
        if { $setup_before >= $eco_last_margin } {
          break
        }
        set hold_before [worst_slack -min -corner fast]
        $buffer swapMaster [[ord::get_db] findMaster $faster]
        set setup_after [get_property [get_pins $end] slack_max]
        set hold_after [worst_slack -min -corner fast]
        set end_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $end]] 0] slack]
        if { $setup_after > $setup_before + 0.2 && $end_hold >= $eco_hold_flavor_keep &&
             $hold_after >= min($hold_before, $eco_hold_flavor_keep) } {
          incr swapped
          puts [format "eco: %s to %s for %s, its setup %.1f to %.1f ps, its hold at FF %.1f ps" \
            [$buffer getName] $faster $end $setup_before $setup_after $end_hold]
        } else {
          $buffer swapMaster [[ord::get_db] findMaster $master]
        }
      }
    }
    puts "eco: $swapped hold buffers made faster on ends that miss setup"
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
  detailed_route -output_drc $reports/${eco_to}_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # A marker left beside a lane's edge stayed where only its own net was routed again, so each
  # round takes up every wire near the markers, from further around in the second. A marker
  # between supply wires alone is left to the grid: no signal route can mend it, and one across
  # the die (run 09a, M8 straps too close) took up every net of the top twice.
  proc markers { file } {
    set found {}
    set sources {}
    set in [open $file]
    while { [gets $in line] >= 0 } {
      if { [regexp {^\s*srcs:\s*(.*)$} $line match names] } {
        set sources $names
      }
      if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1] } {
        set signal 0
        foreach name $sources {
          if { ![regexp {^net:(VDD|VSS)$} $name] } {
            set signal 1
          }
        }
        if { $signal || ![llength $sources] } {
          lappend found [list $x0 $y0 $x1 $y1]
        } else {
          puts "eco: marker between supply wires at $x0 $y0 $x1 $y1 left to the grid"
        }
        set sources {}
      }
    }
    close $in
    return $found
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach { round reach } { 1 3.0 2 10.0 } {
    set boxes [markers $reports/${eco_to}_drc.rpt]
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
    detailed_route -output_drc $reports/${eco_to}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
}

run_hook post_eco
save_stage $eco_to 1
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build/$eco_to.v
