# Lane outline, macros from the data flow, and every signal pin on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc um { value } {
  expr { round($value * $::dbu) }
}

proc lef_size { inst } {
  set master [$inst getMaster]
  list [expr { [$master getWidth] / double($::dbu) }] [expr { [$master getHeight] / double($::dbu) }]
}

# outline
# Without a fixed outline the core is sized from the netlist: cells and macros at the planned
# utilization, in the plan's aspect ratio, on whole sites and rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [lef_size $inst] width height
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + $width * $height }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}
if { $core_width == 0 } {
  set core_area [expr { ($cell_area + $macro_area) / $core_utilization }]
  set core_width [expr { $site_width * round(sqrt($core_area * $core_aspect) / $site_width) }]
  set core_height [expr { $row_height * round($core_area / $core_width / $row_height) }]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# A thin margin keeps the rails and straps of the core edge inside the die.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width [expr { $margin_left + $core_width + $margin_right }]
set die_height [expr { $margin_bottom + $core_height + $margin_top }]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr { $margin_left + $core_width }] \
  [expr { $margin_bottom + $core_height }]] -site asap7sc7p5t
make_kit_tracks

# macros by role
proc macros_of { master { name * } } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $name [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

# A macro's pins lie on its west edge: R0 faces them west, MY east.
# Places count from the core's lower-left corner.
proc put_macro { inst x y orientation } {
  set x [expr { $x + $::margin_left }]
  set y [expr { $y + $::margin_bottom }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # A pin column that lies exactly on an M5 track puts every access via on one track, which the
  # router could not clear at the leaf-state macro (337 violations); a quarter pitch off it routes.
  set box [$inst getBBox]
  set half_pin [um 0.012]
  set pitch [um 0.048]
  set pin_x [expr { $orientation eq "MY" ? [$box xMax] - $half_pin : [$box xMin] + $half_pin }]
  set offset [expr { ($pin_x - [um 0.012]) % $pitch }]
  if { $offset < $pitch / 8 || $offset > $pitch - $pitch / 8 } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { [$box xMin] + $pitch / 4 }] [$box yMin]
  }
  $inst setPlacementStatus FIRM
}

set stages [macros_of fakeram_256x128]
set queues [concat [macros_of fakeram7_64x256 *_lo/*] [macros_of fakeram7_64x256 *_hi/*]]
set leaves [macros_of fakeregfile_128x64]
set maps [macros_of fakeram7_128x64]
if { [llength $stages] != 6 || [llength $queues] != 2 || [llength $leaves] != 2 || [llength $maps] != 1 } {
  error "floorplan: expected 6 staging, 2 queue, 2 leaf and 1 map macro"
}

# Staging along the north edge: three pairs, one slot each, the two halves of the slot facing
# each other across a logic channel. The pairs spread evenly, the outer ones flush with the edges.
lassign [lef_size [lindex $stages 0]] stage_width stage_height
set pair_width [expr { 2 * $stage_width + $macro_channel }]
set pair_gap [expr { ($core_width - 3 * $pair_width) / 2.0 }]
set stage_y [expr { $row_height * floor(($core_height - $stage_height) / $row_height) }]
for { set pair 0 } { $pair < 3 } { incr pair } {
  set x [expr { $pair * ($pair_width + $pair_gap) }]
  put_macro [lindex $stages [expr { 2 * $pair }]] $x $stage_y MY
  put_macro [lindex $stages [expr { 2 * $pair + 1 }]] [expr { $x + $stage_width + $macro_channel }] $stage_y R0
}

# Line queue at the south-east over the ln_ pins, low and high halves facing each other. Its
# channel continues the logic column between the second and third staging pairs, where the
# three slots' reads meet the new tuple to make a line. It sits midway between the south edge
# and the staging row: the strip below takes the port buffers and the wires to the pins under
# it, the one above the way from the west into the staging channels.
lassign [lef_size [lindex $queues 0]] queue_width queue_height
set column [expr { 2 * $pair_width + 1.5 * $pair_gap }]
set queue_x [expr { $site_width * round(($column - $macro_channel / 2 - $queue_width) / $site_width) }]
set queue_y [expr { $row_height * round(($stage_y - $queue_height) / 2.0 / $row_height) }]
put_macro [lindex $queues 0] $queue_x $queue_y MY
put_macro [lindex $queues 1] [expr { $queue_x + $queue_width + $macro_channel }] $queue_y R0

# Leaf state in the middle, west of the queue: the pair faces one read-modify-write channel,
# with a channel's width of logic between its top and the staging row.
lassign [lef_size [lindex $leaves 0]] leaf_width leaf_height
set leaf_y [expr { $row_height * floor(($stage_y - $macro_channel - $leaf_height) / $row_height) }]
set leaf_x [expr { $queue_x - 2 * $leaf_width - 2 * $macro_channel }]
set leaf_x [expr { $site_width * round($leaf_x / $site_width) }]
put_macro [lindex $leaves 0] $leaf_x $leaf_y MY
put_macro [lindex $leaves 1] [expr { $leaf_x + $leaf_width + $macro_channel }] $leaf_y R0

# Split map at the west edge after the hash, its pins facing east, level with the leaf pair.
lassign [lef_size [lindex $maps 0]] map_width map_height
set map_y [expr { $row_height * floor(($stage_y - $macro_channel - $map_height) / $row_height) }]
put_macro [lindex $maps 0] 0 $map_y MY

# Side gaps narrower than a tapped row piece, between macros or between a macro and the edge,
# are blocked. Gaps above and below a macro hold whole rows, which get their taps.
proc block_gap { x0 y0 x1 y1 } {
  if { $x1 - $x0 > 0.001 && $y1 - $y0 > 0.001 } {
    odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]
  }
}
set boxes {}
foreach inst [concat $stages $queues $leaves $maps] {
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
set core_right [expr { $margin_left + $core_width }]
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  if { $ax0 - $margin_left > 0.001 && $ax0 - $margin_left < $macro_min_gap } {
    block_gap $margin_left $ay0 $ax0 $ay1
  }
  if { $core_right - $ax1 > 0.001 && $core_right - $ax1 < $macro_min_gap } {
    block_gap $ax1 $ay0 $core_right $ay1
  }
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set gap [expr { $bx0 - $ax1 }]
    if { $gap > 0 && $gap < $macro_min_gap && $by0 < $ay1 && $ay0 < $by1 } {
      block_gap $ax1 [expr { max($ay0, $by0) }] $bx0 [expr { min($ay1, $by1) }]
    }
  }
}

# pins
# Every signal pin sits on the south edge on M5, west to east in the order of the data flow:
# tuples, configuration, clock and resets, crossing reports and status, then lines under the
# queue. Scan pins frame the two chains, which split the lane at its middle.
proc ports_like { pattern } {
  if { [$::block findBTerm $pattern] ne "NULL" } {
    return [list $pattern]
  }
  set found {}
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]] } {
      lappend found [$bterm getName]
    }
  }
  lsort -dictionary $found
}
set order {}
foreach pattern {
  {scan_in[0]} in_valid in_commit in_flush in_data* bc_valid bc_addr* bc_data*
  rst_n scan_en clk {scan_out[0]} {scan_in[1]} st_busy st_idle xr_* st_queue_high
  ln_credit ln_level* ln_valid ln_tag* ln_data* {scan_out[1]}
} {
  foreach name [ports_like $pattern] {
    if { $name ni $order } {
      lappend order $name
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $order } {
    error "floorplan: port [$bterm getName] has no place in the pin order"
  }
}

set track_offset 0.012
set track_pitch 0.048
set span [expr { $die_width - 2 * $pin_corner_keepout }]
set step [expr { $span / [llength $order] }]
set index 0
foreach name $order {
  set x [expr { $pin_corner_keepout + ($index + 0.5) * $step }]
  set x [expr { $track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch) }]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.096} -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins on the south edge, one every %.3f um" [llength $order] $step]
