# Lane clock pins, early by the lanes' own tree
#
# A lane's registers are clocked at its pin's arrival plus the lane's insertion delay, which the
# timing view gives as its clock tree paths. They should meet the top registers of the lane's
# ports (the lane_ports regions), so each lane pin is aimed at their mean arrival less the
# insertion delay. A pin that comes too early gets a delay buffer in front of it; one that comes
# too late is hung from a tree net further up, through a buffer of its own, as the tree builder
# cannot aim a macro pin at a latency.

set lane_lib [expr {[dict exists $block_libs slow] ? [dict get $block_libs slow] : ""}]
if {$lane_lib eq "" || ![file exists $lane_lib]} {
  puts "rfc_top: no slow timing view of the lane, lane clock pins left as built"
  return
}

# insertion delay: mean of the clock tree paths at 40 ps of slew (fifth table entry)
set in [open $lane_lib]
set text [read $in]
close $in
set paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set start [string first "timing_type : $kind;" $text]
  if {$start < 0} {
    continue
  }
  set values_start [string first {values("} $text $start]
  set values_end [string first {")} $text $values_start]
  lappend paths [lindex [split [string range $text [expr {$values_start + 8}] [expr {$values_end - 1}]] ,] 4]
}
if {[llength $paths] != 2} {
  puts "rfc_top: the lane's view has no clock tree paths, lane clock pins left as built"
  return
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
puts "rfc_top: lane insertion delay [format %.1f $insertion] ps"

set block [ord::get_db_block]
set lane_clock_buffer BUFx12f_ASAP7_75t_R
set tolerance 15.0
set buffer_delay 30.0
# A BUFx2 and its wire in front of a lane pin add about 36 ps.
set delay_step 36.0
estimate_parasitics -placement

proc rise_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Arrival at the output of a net's driver
proc net_arrival {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [rise_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  return 0.0
}

proc driver_input_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        return ""
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

set report [open $reports/lane_clock_pins.rpt w]
puts $report [format "%-20s %10s %10s %10s %s" lane target_ps before_ps after_ps action]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfc_lane" || ![regexp {(\d+)} [$inst getName] match index]} {
    continue
  }
  set group [$block findGroup lane_ports_$index]
  if {$group eq "NULL"} {
    continue
  }
  set arrivals {}
  foreach register [$group getInsts] {
    set clock [$register findITerm CLK]
    if {$clock ne "NULL"} {
      lappend arrivals [rise_arrival "[$register getName]/CLK"]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $insertion}]
  set pin_name "[$inst getName]/clk"
  set before [rise_arrival $pin_name]
  set action none

  # late: climb the tree until a net's driver is early enough to leave room for a buffer, and
  # drive the pin from that net
  if {$before > $target + $tolerance} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set source $net
    while {1} {
      set upper [driver_input_net $source]
      if {$upper eq ""} {
        break
      }
      set source $upper
      if {[net_arrival $source] + $buffer_delay <= $target} {
        break
      }
    }
    if {$source ne $net} {
      lassign [$pin getAvgXY] found x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_clock_buffer] "lane_clock_buffer_$index"]
      set lane_net [odb::dbNet_create $block "lane_clock_$index"]
      $lane_net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $lane_net
      $pin disconnect
      $pin connect $lane_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set action "hung from [$source getName]"
    }
  }

  # early: delay cells in front of the pin while one brings it closer to its aim
  detailed_placement
  estimate_parasitics -placement
  set after [rise_arrival $pin_name]
  set step 0
  while {$after < $target - $delay_step / 2 && $step < 8} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name lane_clock_delay_${index}_$step -net_name lane_clock_delay_${index}_$step
    detailed_placement
    estimate_parasitics -placement
    set after [rise_arrival $pin_name]
    incr step
  }
  if {$step > 0} {
    append action ", $step delay cells"
  }
  puts $report [format "%-20s %10.1f %10.1f %10.1f %s" [string map {\\ {}} [$inst getName]] $target $before $after $action]
}
close $report
puts "rfc_top: lane clock pins in $reports/lane_clock_pins.rpt"

