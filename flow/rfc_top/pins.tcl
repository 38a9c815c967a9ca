# Pin placement
#
# Only the west and south edges carry pins. On the west edge, lanes 0 to 3 take the stretch
# beside their own row, lanes 4 to 7 the stretch centred on the spine, and resets, AXI4-Lite and
# scan the stretch between. Egress port 1, merged in the spine, leaves below the lane column 4
# to 7, and port 0 east of it. Each group is spread evenly over its stretch in bit order, so
# that the registers behind it can spread too. An egress port's valid and ready stand in the middle
# of its data bits, so that ready reaches the clock gates of both ends alike.

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go on the tracks of their layer, at least two tracks apart.
proc spread_pins {names edge begin end layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  if {$edge == "left"} {
    set offset [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set offset [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  set count [llength $names]
  set step [expr {($end - $begin) / double($count)}]
  if {$step < 2 * $pitch} {
    error "rfc_top pins: $count pins do not fit between [expr {$begin / double($dbu)}] and [expr {$end / double($dbu)}] um"
  }
  set length 0.3
  set width [expr {[$layer getWidth] / double($dbu)}]
  set index 0
  foreach name $names {
    set along [expr {$begin + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / double($pitch)) * $pitch}]
    if {$edge == "left"} {
      set location [list [expr {$length / 2}] [expr {$along / double($dbu)}]]
      set size [list $length $width]
    } else {
      set location [list [expr {$along / double($dbu)}] [expr {$length / 2}]]
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

set lane_ports [llength [get_ports {in_valid*}]]
set edge_margin [expr {2 * $dbu}]

# ingress by lane
set low_lanes_end $row0_top
set high_lanes_begin [expr {$row1_y + $lane_height / 2}]
set high_lanes_end [expr {$row2_y + $lane_height / 2}]
set low_lane_span [expr {($low_lanes_end - $edge_margin) / 4}]
set high_lane_span [expr {($high_lanes_end - $high_lanes_begin) / 4}]
set clock_y [expr {$edge_margin + 2 * $low_lane_span}]
set clock_gap [expr {$dbu / 2}]
for {set lane 0} {$lane < $lane_ports} {incr lane} {
  if {$lane < 4} {
    set begin [expr {$edge_margin + $lane * $low_lane_span}]
    set span $low_lane_span
    if {$lane == 1} {
      set span [expr {$span - $clock_gap}]
    } elseif {$lane == 2} {
      set begin [expr {$begin + $clock_gap}]
      set span [expr {$span - $clock_gap}]
    }
  } else {
    set begin [expr {$high_lanes_begin + ($lane - 4) * $high_lane_span}]
    set span $high_lane_span
  }
  set names [concat "in_valid\[$lane\]" [bus_bits in_data [expr {128 * $lane}] 128]]
  spread_pins $names left $begin [expr {$begin + $span}] M4
}

# clock
# clk enters between the ingress of lanes 1 and 2. The tree's latency follows the root's distance
# to the far end of the south band, where most of the registers are: from there it was 60 ps
# shorter than from the middle of the west edge.
spread_pins {clk} left [expr {$clock_y - $clock_gap}] [expr {$clock_y + $clock_gap}] M4

# resets, AXI4-Lite and scan
set control_names [concat \
  [port_names {rst_n axil_rst_n axil_clk_out in_ready}] \
  [port_names {s_axil_*}] \
  [port_names {scan_en scan_in* scan_out*}]]
spread_pins $control_names left $low_lanes_end $high_lanes_begin M4

# egress
foreach {port begin end} [list \
  eg1 $column_x0 $column_east \
  eg0 [expr {$column_east + $edge_margin}] [expr {$die_width - $edge_margin}]] {
  set names [concat [bus_bits ${port}_data 0 268] "${port}_valid" "${port}_ready" [bus_bits ${port}_data 268 268]]
  spread_pins $names bottom $begin $end M5
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && [llength [$bterm getBPins]] == 0} {
    error "rfc_top pins: port [$bterm getName] has no place"
  }
}
