# Clock leaves of the port registers, on the extracted wires of the routed top
#
# The port budgets count from the mean clock arrival of all registers, and sign-off holds the
# registers of port paths to within 34 ps of it. The tree missed that at both ends: the ingress
# strip along the west edge came 32 ps late at SS and FF (sign-off of run l), which cost every input
# hold buffers at FF that took twice as long at SS, and the egress slices along the south edge came
# 28 ps early with some registers 56 ps early (run m), which took that much from port 1's hop from
# the spine. The placement estimates of the tree stage saw neither, so the leaves are set here. A
# late leaf buffer is driven from the net one level up, and an early leaf gets a buffer in front of
# its port registers. Each change stays only if it brings the leaf's registers nearer the mean.

set block [ord::get_db_block]
set tolerance 10.0
set delay_buffer BUFx8_ASAP7_75t_L

proc rise_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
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
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [rise_arrival $name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# leaf nets of the port registers, each with the clock pins of its port registers
set leaves {}
foreach group [$block getGroups] {
  if {![regexp {^(ingress_ports|egress_port_\d+_\d+)$} [$group getName]]} {
    continue
  }
  foreach register [$group getInsts] {
    if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
      continue
    }
    set clock [$register findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict lappend leaves [[$clock getNet] getName] $clock
    }
  }
}
set target [mean_arrival [register_clock_pins]]

proc pin_names {pins} {
  lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }
}

# every leaf that is off is changed at once, timed, and changed back where that did not help
set changes {}
set before {}
set count 0
dict for {leaf pins} $leaves {
  set arrival [mean_arrival [pin_names $pins]]
  dict set before $leaf $arrival
  set net [$block findNet $leaf]
  if {$arrival > $target + $tolerance} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    set upper [driver_input_net $feed]
    if {$upper ne ""} {
      $input disconnect
      $input connect $upper
      dict set changes $leaf [list up $input $feed $upper]
    }
  } elseif {$arrival < $target - $tolerance} {
    lassign [[lindex $pins 0] getAvgXY] found x y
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

set report [open $reports/port_clock_leaves.rpt w]
puts $report [format "%-28s %6s %10s %10s %10s %s" leaf sinks target_ps before_ps changed_ps action]
set kept 0
dict for {leaf pins} $leaves {
  set early [dict get $before $leaf]
  if {![dict exists $changes $leaf]} {
    puts $report [format "%-28s %6d %10.1f %10.1f %10s %s" $leaf [llength $pins] $target $early - left]
    continue
  }
  set change [dict get $changes $leaf]
  set after [mean_arrival [pin_names $pins]]
  if {abs($after - $target) < abs($early - $target)} {
    if {[lindex $change 0] eq "up"} {
      set action "driven from [[lindex $change 3] getName]"
    } else {
      set action "delayed by [[lindex $change 1] getName]"
    }
    incr kept
  } elseif {[lindex $change 0] eq "up"} {
    lassign $change kind input feed upper
    $input disconnect
    $input connect $feed
    set action "moved back"
  } else {
    lassign $change kind buffer delayed net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    set action "delay taken out"
  }
  puts $report [format "%-28s %6d %10.1f %10.1f %10.1f %s" $leaf [llength $pins] $target $early $after $action]
}
close $report
puts "rfc_top: $kept of [dict size $leaves] port register clock leaves changed, report in $reports/port_clock_leaves.rpt"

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
