# Clock leaves of the port registers, on the extracted wires of the routed top
#
# The port budgets count from the mean clock arrival of all registers, and sign-off holds the
# registers of port paths to within 34 ps of it at every corner. The tree missed that at both ends:
# the ingress strip along the west edge came 32 ps late at SS and FF (sign-off of run l), which cost
# every input hold buffers at FF that took twice as long at SS, and the egress slices along the south
# edge came 28 ps early with some registers 56 ps early (run m), which took that much from port 1's
# hop from the spine. The placement estimates of the tree stage saw neither, so the leaves are set
# here. An early leaf gets a buffer in front of its port registers, which stays only if it brings
# the leaf's registers nearer the mean. Set at SS alone, the slices still came 40 to 45 ps early at
# TT and FF (run p), so a leaf is judged by the worse of SS and FF.
#
# A late leaf is not moved up the tree. The move that this hook once had for it never ran: its
# limit of two leaves a net compared the result of dict incr, the whole dictionary, with 2. Made to
# run (run 09j), it slowed the nets that took the moved pins, and the leaves left on them came 18 to
# 20 ps later; moving the clock gates of late gated leaves did the same (run 09k). A late leaf has
# one of the stages above it made larger instead (below).

set block [ord::get_db_block]
set tolerance 10.0
set delay_buffer BUFx8_ASAP7_75t_L
set scenes {slow fast}

# rising arrival of clk midway between early and late, as the budgets take it, for each scene;
# empty for a register of another clock
proc scene_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set arrivals {}
  foreach scene $::scenes {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
      return {}
    }
    dict set arrivals $scene [expr {($early + $late) / 2.0}]
  }
  return $arrivals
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

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pin_names} {
  set total {}
  foreach scene $::scenes {
    dict set total $scene 0.0
  }
  set count 0
  foreach name $pin_names {
    set arrivals [scene_arrivals $name]
    if {$arrivals eq ""} {
      continue
    }
    dict for {scene arrival} $arrivals {
      dict set total $scene [expr {[dict get $total $scene] + $arrival}]
    }
    incr count
  }
  if {$count == 0} {
    error "rfc_top: no register of clk among [llength $pin_names] clock pins"
  }
  dict map {scene sum} $total { expr {$sum / $count} }
}

# offset from the target in the scene where it is largest, with its sign
proc worst_offset {arrivals} {
  set worst 0.0
  foreach scene $::scenes {
    set offset [expr {[dict get $arrivals $scene] - [dict get $::target $scene]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# leaf nets of the port registers, each with the clock pins of its port registers
# The slices' skid data registers share the zones but no port path.
set leaves {}
set leaf_nets {}
foreach group [$block getGroups] {
  if {![regexp {^(ingress_ports|egress_port_\d+_\d+)$} [$group getName]]} {
    continue
  }
  foreach register [$group getInsts] {
    if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]] || [string match *skid_data* [$register getName]]} {
      continue
    }
    set clock [$register findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict lappend leaves [[$clock getNet] getName] $clock
      dict set leaf_nets [[$clock getNet] getName] [$clock getNet]
    }
  }
}
set target [mean_arrival [register_clock_pins]]

proc pin_names {pins} {
  lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }
}

# Every leaf that is off is changed at once, timed, and changed back where that did not help. A
# buffer delays a leaf by about 15 ps, and the slices' leaves came 45 to 55 ps early at FF (run r's
# first try), so up to three rounds may chain buffers in front of a leaf.
set before {}
set actions {}
set count 0
dict for {leaf pins} $leaves {
  dict set before $leaf [worst_offset [mean_arrival [pin_names $pins]]]
  dict set actions $leaf left
}
set offsets $before
set kept 0
for {set round 1} {$round <= 3} {incr round} {
  set changes {}
  dict for {leaf pins} $leaves {
    set offset [dict get $offsets $leaf]
    set net [dict get $leaf_nets $leaf]
    if {$offset < -$tolerance} {
      lassign [[lindex $pins 0] getAvgXY] found x y
      while {[$block findInst port_clock_delay_$count] ne "NULL" || [$block findNet port_clock_delay_${count}_out] ne "NULL"} {
        incr count
      }
      set name port_clock_delay_$count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
      set delayed [odb::dbNet_create $block ${name}_out]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      foreach pin $pins {
        $pin disconnect
        $pin connect $delayed
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set changes $leaf [list delay $buffer $delayed $net]
      incr count
    }
  }
  if {![dict size $changes]} {
    break
  }

  dict for {leaf change} $changes {
    set pins [dict get $leaves $leaf]
    set after [worst_offset [mean_arrival [pin_names $pins]]]
    if {abs($after) < abs([dict get $offsets $leaf])} {
      set action "delayed by [[lindex $change 1] getName]"
      dict set leaf_nets $leaf [lindex $change 2]
      if {[dict get $actions $leaf] eq "left"} {
        dict set actions $leaf $action
        incr kept
      } else {
        dict set actions $leaf "[dict get $actions $leaf], $action"
      }
      dict set offsets $leaf $after
    } else {
      lassign $change kind buffer delayed net
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
    }
  }
}

# Late leaves
# Port 1's latest leaves stand behind bit-group output gates, which take their clock from a leaf
# buffer that drives seven gates across the slice. On sign-off's SS parasitics of run 09m, that
# buffer (BUFx8) took 54 ps from a 37 ps input slew, against 25 to 30 ps for most stages above it,
# and its registers came 35.0 ps after the mean (at most 34). So each leaf more than $late_limit ps
# after the mean has the slowest of the stages just above it (its own buffer, a gate, the buffer
# that feeds the gate) made one size larger, judged by its SS delay. A change stays only if it
# brings the port leaves below that stage nearer the mean, judged by the worst of them at SS and FF.
set late_limit 20.0
set stage_depth 3
set larger_buffers {BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24}
set larger_gates {ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}

proc clock_stage_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|CKBUF)} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc clock_stage_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# the stages above a leaf net, nearest first, through buffers and clock gates
proc clock_stages {net depth} {
  set stages {}
  while {[llength $stages] < $depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [clock_stage_input $driver]
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    lappend stages $driver
    set net [$input getNet]
  }
  return $stages
}

proc stage_delay {inst} {
  set input [clock_stage_input $inst]
  set output [clock_stage_output $inst]
  set name [$inst getName]
  set before [scene_arrivals "$name/[[$input getMTerm] getName]"]
  set after [scene_arrivals "$name/[[$output getMTerm] getName]"]
  if {$before eq "" || $after eq ""} {
    return 0.0
  }
  expr {[dict get $after slow] - [dict get $before slow]}
}

# the next larger master of a clock stage, or "" at the largest
proc larger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|ICG)x[0-9a-z]+)(_ASAP7_75t_\w+)$} $name match size vt]} {
    return ""
  }
  set steps [expr {[string match BUF* $size] ? $::larger_buffers : $::larger_gates}]
  if {![dict exists $steps $size]} {
    return ""
  }
  set master [[ord::get_db] findMaster [dict get $steps $size]$vt]
  expr {$master eq "NULL" ? "" : $master}
}

proc leaves_below {inst} {
  set found {}
  dict for {leaf stages} $::leaf_stages {
    if {[lsearch -exact $stages $inst] >= 0} {
      lappend found $leaf
    }
  }
  return $found
}

proc worst_of_leaves {names} {
  set worst 0.0
  foreach leaf $names {
    set offset [worst_offset [mean_arrival [pin_names [dict get $::leaves $leaf]]]]
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

set leaf_stages {}
dict for {leaf net} $leaf_nets {
  dict set leaf_stages $leaf [clock_stages $net $stage_depth]
}
set resized 0
set tried {}
for {set round 1} {$round <= 2} {incr round} {
  set changes {}
  dict for {leaf pins} $leaves {
    if {[dict get $offsets $leaf] <= $late_limit} {
      continue
    }
    set slowest ""
    set slowest_delay 0.0
    foreach stage [dict get $leaf_stages $leaf] {
      if {[dict exists $tried $stage] || [larger_master $stage] eq ""} {
        continue
      }
      set delay [stage_delay $stage]
      if {$delay > $slowest_delay} {
        set slowest $stage
        set slowest_delay $delay
      }
    }
    if {$slowest ne "" && ![dict exists $changes $slowest]} {
      set below [leaves_below $slowest]
      dict set changes $slowest [list [$slowest getMaster] [worst_of_leaves $below] $below $slowest_delay]
      dict set tried $slowest 1
    }
  }
  if {![dict size $changes]} {
    break
  }
  dict for {stage change} $changes {
    $stage swapMaster [larger_master $stage]
  }
  dict for {stage change} $changes {
    lassign $change master worst_before below delay
    set worst_after [worst_of_leaves $below]
    set larger [[$stage getMaster] getName]
    if {$worst_after < $worst_before - 0.5} {
      foreach leaf $below {
        dict set offsets $leaf [worst_offset [mean_arrival [pin_names [dict get $leaves $leaf]]]]
        set action "earlier: [$stage getName] to $larger"
        dict set actions $leaf [expr {[dict get $actions $leaf] eq "left" ? $action : "[dict get $actions $leaf], $action"}]
      }
      incr resized
      puts "rfc_top: [$stage getName] [$master getName] ([format %.1f $delay] ps at SS) to $larger,\
        worst of [llength $below] port leaves below it [format %.1f $worst_before] to [format %.1f $worst_after] ps"
    } else {
      $stage swapMaster $master
    }
  }
}
puts "rfc_top: $resized clock stages above late port leaves made larger"

# offsets once every change is kept or taken back
set report [open $reports/port_clock_leaves.rpt w]
puts $report "target (mean of all registers, ps): $target"
puts $report [format "%-28s %6s %10s %10s %s" leaf sinks before_ps final_ps action]
set worst_final 0.0
dict for {leaf pins} $leaves {
  set final [worst_offset [mean_arrival [pin_names $pins]]]
  set worst_final [expr {max($worst_final, abs($final))}]
  puts $report [format "%-28s %6d %10.1f %10.1f %s" $leaf [llength $pins] [dict get $before $leaf] $final \
    [dict get $actions $leaf]]
}
close $report
puts "rfc_top: $kept of [dict size $leaves] port register clock leaves delayed, worst leaf [format %.1f $worst_final] ps\
  from the mean, report in $reports/port_clock_leaves.rpt"

# Core reset source
# The synchronized core reset fans out to reset copies across the die, up to 810 um from it (lane 3's
# side copy), and its own leaf came 106 ps after that copy's at SS (sign-off of run z, -51 ps). Its
# clock pin gets a buffer of its own on the first net up the tree whose driver leads the leaf by 80 ps
# at SS, which with the buffer's own delay brings the register about 30 ps forward. Buffers that
# brought it 36 and 97 ps forward (runs z4 and z3) broke hold on the copies beside it, which the ECO's
# hold repair, timed before the new clock net is routed, did not see. The step from the
# synchronizer's first stage keeps most of its cycle.
set reset_source u_clock_reset.u_core_sync.sync_out
set reset_lead 80.0
set source_inst ""
foreach inst [$block getInsts] {
  if {[string match "${reset_source}*" [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set source_inst $inst
  }
}
if {$source_inst eq ""} {
  error "rfc_top: no register $reset_source"
}
set source_pin [$source_inst findITerm CLK]
set source_name "[$source_inst getName]/CLK"
set leaf_arrival [dict get [scene_arrivals $source_name] slow]

proc output_arrival {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [dict get [scene_arrivals "[$inst getName]/[[$pin getMTerm] getName]"] slow]
    }
  }
}

set feed [$source_pin getNet]
set chosen ""
while {$chosen eq ""} {
  set upper [driver_input_net $feed]
  if {$upper eq "" || [net_driver $upper] eq ""} {
    break
  }
  if {[output_arrival [net_driver $upper]] <= $leaf_arrival - $reset_lead} {
    set chosen $upper
  }
  set feed $upper
}
if {$chosen eq ""} {
  error "rfc_top: no net up the tree leads $source_name by $reset_lead ps"
}
lassign [$source_pin getAvgXY] found x y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] reset_source_clock]
set net [odb::dbNet_create $block reset_source_clock_out]
$net setSigType CLOCK
[$buffer findITerm A] connect $chosen
[$buffer findITerm Y] connect $net
$source_pin disconnect
$source_pin connect $net
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "rfc_top: $source_name clocked from [$chosen getName], [format %.1f $leaf_arrival] ps before at SS,\
  [format %.1f [dict get [scene_arrivals $source_name] slow]] ps after"

# Overlapping region boxes
# The boxes of lanes 4 and 6's first broadcast registers overlap in the west band, and sign-off's
# placement check reads each box as a fence for the other group's cells (14 cells in run n). Their
# members were placed apart, so the lower box is cut where the upper box begins.
foreach lower [$block getRegions] {
  foreach upper [$block getRegions] {
    if {$lower eq $upper} {
      continue
    }
    set low [lindex [$lower getBoundaries] 0]
    set high [lindex [$upper getBoundaries] 0]
    if {[$low xMax] <= [$high xMin] || [$high xMax] <= [$low xMin] ||
        [$low yMax] <= [$high yMin] || [$low yMin] >= [$high yMin]} {
      continue
    }
    set low_top [$low yMin]
    foreach group [$lower getGroups] {
      foreach inst [$group getInsts] {
        set low_top [expr {max($low_top, [[$inst getBBox] yMax])}]
      }
    }
    if {$low_top > [$high yMin]} {
      error "rfc_top: regions [$lower getName] and [$upper getName] overlap and their cells too"
    }
    # A region's box can't be changed, so the region is made again with the shorter box.
    set bounds [list [$low xMin] [$low yMin] [$low xMax] [$high yMin]]
    set name [$lower getName]
    set groups [$lower getGroups]
    odb::dbRegion_destroy $lower
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$bounds
    foreach group $groups {
      $region addGroup $group
    }
    puts "rfc_top: region $name cut at [expr {[$high yMin] / 1000.0}] um below [$upper getName]"
    set lower $region
  }
}
