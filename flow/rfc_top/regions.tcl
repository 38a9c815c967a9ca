# Placement regions of the top's registers
#
# The synthesized top is flat, and only registers and clock gates keep their module names, so a
# region holds those and the logic between them follows. The placer keeps other cells out of a
# region, so regions stay small. Their members are named in region_members.tcl.

source [file join [file dirname [info script]] region_members.tcl]

proc add_region {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  odb::dbGroup_create $region $name
}

# lane port registers
# Every lane port is driven or captured by a top register, and the lane budgets assume that
# register sits next to the lane. Each lane gets a strip of band along its pin edge that holds
# the registers of its own ports.
set strip_depth [expr {10 * $dbu}]
set strip_gap [expr {round($tap_halo * $dbu)}]
foreach entry $lanes {
  lassign $entry index inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $strip_gap}]
  } else {
    set y0 [expr {[$box yMin] - $strip_gap - $strip_depth}]
  }
  add_region lane_ports_$index [list [$box xMin] $y0 [$box xMax] [expr {$y0 + $strip_depth}]]
}

# split engine
# Its region lies behind the stretch of the west edge that carries AXI4-Lite and scan, so that
# it neither crowds the ingress registers nor stands in their way. The AXI4-Lite registers keep
# the 18 um between it and the edge strip: pushed out of that stretch, they crowded the corner
# where the ingress of lanes 4 to 7 begins (global routing at 164% there).
set edge_strip [expr {12 * $dbu}]
set west_east [expr {$column_x0 - round($tap_halo * $dbu)}]
set engine_west [expr {30 * $dbu}]
add_region split_engine [list $engine_west $low_lanes_end $west_east $high_lanes_begin]

# core reset synchronizer
# Its output loads the reset copies of every unit, which stand beside their units from the west
# strip to lane 3's strip 800 um east, and the copy of lane 3 missed setup by 34 ps with the
# synchronizer at the west edge beside rst_n (sign-off of run z5). It stands beside lane 5's south
# corner, east of the lane column, where no copy is more than about 480 um away; rst_n reaches it
# within the cycle that its constraint allows.
set reset_x0 [expr {$column_east + round($tap_halo * $dbu) + 2 * $dbu}]
set reset_y0 [expr {$row1_y + 2 * $dbu}]
add_region core_reset [list $reset_x0 $reset_y0 [expr {$reset_x0 + 10 * $dbu}] [expr {$reset_y0 + 8 * $dbu}]]

# broadcast
# The source stands in the split engine's region, and each lane's first register halfway along the
# path to that lane's strip: up or down the west band, then along the band or spine that holds the
# strip, on the side of the strip away from the lane.
set source_x [expr {($engine_west + $west_east) / 2}]
set source_y [expr {($low_lanes_end + $high_lanes_begin) / 2}]
set half_width [expr {8 * $dbu}]
set half_height [expr {5 * $dbu}]
set strip_clear [expr {2 * $dbu}]
foreach entry $lanes {
  lassign $entry index inst
  set strip [[[ord::get_db_block] findRegion lane_ports_$index] getBoundaries]
  set strip [lindex $strip 0]
  set strip_x [expr {([$strip xMin] + [$strip xMax]) / 2}]
  if {[$inst getOrient] eq "MX"} {
    set along_y [expr {[$strip yMax] + $strip_clear + $half_height}]
  } else {
    set along_y [expr {[$strip yMin] - $strip_clear - $half_height}]
  }
  set rise [expr {abs($source_y - $along_y)}]
  set half [expr {($rise + abs($strip_x - $source_x)) / 2}]
  if {$half <= $rise} {
    set y [expr {$source_y + ($along_y > $source_y ? $half : -$half)}]
    set box [list $engine_west [expr {$y - $half_width}] $west_east [expr {$y + $half_width}]]
  } else {
    set x [expr {$source_x + ($half - $rise)}]
    set box [list [expr {$x - $half_width}] [expr {$along_y - $half_height}] [expr {$x + $half_width}] \
      [expr {$along_y + $half_height}]]
  }
  add_region broadcast_near_$index [lmap value $box { expr {round($value)} }]
  puts "rfc_top regions: broadcast_near_$index at [lmap value $box { um $value }]"
}

# ingress input registers
# The input registers and in_ready lie in a strip along the west edge, so that the pins' share
# of the cycle is spent on the wire in from the edge only.
add_region ingress_ports [list 0 0 $edge_strip $die_height]

# egress
# Both merges sit beside their lanes' lines: port 0 in the south band, port 1 in the spine, so
# that only merged lines travel. Each port's register slice lies in a strip along its pins, split
# into zones that follow the pins bit by bit, and the merge's own output and skid registers stand
# in zones above those of the slice: port 1's along the middle of the spine, so the read
# multiplexer ends beside the line buffers and each bit takes the 400 um down over lanes 4 and 0 or
# 5 and 1 on M7 in a cycle of its own, and port 0's in the band above its slice.
# With one strip for the whole word, the bits crossed the spine sideways and the slice hop
# missed by 460 to 710 ps.
set strip_height [expr {8 * $dbu}]
set spine_middle [expr {($row1_top + $row2_y) / 2}]
set merge_half_height [expr {4 * $dbu}]
proc add_zones {name x0 x1 y0 y1} {
  set width [expr {($x1 - $x0) / $::egress_zones}]
  for {set zone 0} {$zone < $::egress_zones} {incr zone} {
    set left [expr {$x0 + $zone * $width}]
    add_region ${name}_$zone [list $left $y0 [expr {$left + $width}] $y1]
  }
}
add_zones egress_merge_1 $column_x0 $column_east [expr {$spine_middle - $merge_half_height}] \
  [expr {$spine_middle + $merge_half_height}]
add_zones egress_port_1 $column_x0 $column_east 0 $strip_height
add_zones egress_port_0 [expr {$column_east + $edge_margin}] [expr {$die_width - $edge_margin}] 0 $strip_height
# Port 0's merge outputs stand a strip above its slice, where the band holds the line buffers.
set merge_0_y [expr {20 * $dbu}]
add_zones egress_merge_0 [expr {$column_east + $edge_margin}] [expr {$die_width - $edge_margin}] $merge_0_y \
  [expr {$merge_0_y + $strip_height}]

fill_regions
