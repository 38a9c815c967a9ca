# Die size, bands and notch of rfc_top
#
# The die is an L that follows from the lane outline (W by H, read from the lane abstract) and
# three bands of B = 60 um for the top's own logic, with lane channels of c = 12 um at most:
#
#   width  = B + 4 W + 3 c          west band, then lanes 0 to 3 in a row along the south band
#   height = B + H + c + H + B + H  south band, lanes 0 to 3, channel, lanes 4 and 5 (MX),
#                                   the upper spine, lanes 6 and 7
#   notch  = 45% of the width by 55% of the height, at the north-east corner
#
# The notch must clear the lane column 4 to 7 (B + 2 W + c <= 0.55 width) and the lane row 0 to 3
# (B + H <= 0.45 height). The plan's lane of 190 by 155 um gives 856 by 597 um (1.43:1) and a notch
# of 385 by 328 um. The hardened lane's abstract of 189.270 by 154.710 um (its 188.838 by 154.170 um
# core and margins) gives 851.958 by 596.430 um (1.43:1), channels of 11.610 um (x) and 11.880 um
# (y), a spine of 60.210 um and a notch of 383.184 by 327.780 um from (468.774, 268.650), which
# leaves 18.6 um beside lanes 5 and 7 and 53.7 um above lanes 2 and 3.
#
# Every size is snapped before use. Lane x positions sit on 0.432 um, a common multiple of the
# site (0.054) and of the M3 and M5 pitches (0.036, 0.048) that carry the lane pins, so every
# lane pin lands on a top track. R0 lanes sit on the row grid (0.27 um); a mirrored lane has its
# top edge there instead, so its rows stay in step with the top's. The channels are the largest
# that keep this and stay within 12 um, and the bands are at least B.

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# lane outline
set lane_master [$db findMaster rfc_lane]
if {$lane_master != "NULL"} {
  set lane_width [$lane_master getWidth]
  set lane_height [$lane_master getHeight]
} else {
  puts "rfc_top floorplan: no rfc_lane abstract, taking the plan's 190 x 155 um"
  set lane_width [expr {190 * $dbu}]
  set lane_height [expr {155 * $dbu}]
}

# grids and margins
set band [expr {60 * $dbu}]
set channel_max [expr {12 * $dbu}]
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(0.270 * $dbu)}]
set notch_width_share 0.45
set notch_height_share 0.55

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# columns
set column_x0 [snap_up $band $grid_x]
set column_pitch [expr {(($lane_width + $channel_max) / $grid_x) * $grid_x}]
set channel_x [expr {$column_pitch - $lane_width}]
set die_width [expr {$column_x0 + 3 * $column_pitch + $lane_width}]

# rows of lanes
set row0_y [snap_up $band $grid_y]
set row0_top [expr {$row0_y + $lane_height}]
set row1_top [expr {(($row0_top + $channel_max + $lane_height) / $grid_y) * $grid_y}]
set row1_y [expr {$row1_top - $lane_height}]
set channel_y [expr {$row1_y - $row0_top}]
set row2_y [snap_up [expr {$row1_top + $band}] $grid_y]
set spine [expr {$row2_y - $row1_top}]
set die_height [expr {$row2_y + $lane_height}]

# notch
set notch_x [expr {$die_width - (round($notch_width_share * $die_width) / $grid_x) * $grid_x}]
set notch_y [expr {$die_height - (round($notch_height_share * $die_height) / $grid_y) * $grid_y}]
set column_east [expr {$column_x0 + $column_pitch + $lane_width}]
if {$column_east > $notch_x || $row0_top > $notch_y} {
  error "rfc_top floorplan: lanes reach into the notch (lane column ends at [expr {$column_east / double($dbu)}], notch at [expr {$notch_x / double($dbu)}])"
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
puts "rfc_top floorplan: lane [um $lane_width] x [um $lane_height], die [um $die_width] x [um $die_height]"
puts "rfc_top floorplan: notch [um [expr {$die_width - $notch_x}]] x [um [expr {$die_height - $notch_y}]] from ([um $notch_x], [um $notch_y])"
puts "rfc_top floorplan: channels [um $channel_x] (x) [um $channel_y] (y), spine [um $spine], south band [um $row0_y], west band [um $column_x0]"

# die and rows
set outline [list 0 0 \
  [um $die_width] 0 \
  [um $die_width] [um $notch_y] \
  [um $notch_x] [um $notch_y] \
  [um $notch_x] [um $die_height] \
  0 [um $die_height]]
# The core stops one row short of the notch, so that the last rail stays clear of its obstructions.
set core_notch_y [expr {$notch_y - $grid_y}]
set core_outline [lreplace $outline 5 7 [um $core_notch_y] [um $notch_x] [um $core_notch_y]]
initialize_floorplan -die_area $outline -core_area $core_outline -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# notch
# Track grids always span the die's box, so every routing layer gets an obstruction over the
# notch, which keeps the router and the power grid out of it.
set block [ord::get_db_block]
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
  }
}
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height

source [file join [file dirname [info script]] lanes.tcl]
source [file join [file dirname [info script]] pins.tcl]

# plain channels
# The channels between lanes carry wires only: their rows are removed, so that no rail or end
# cap is left there without a grid.
proc remove_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

set channels {}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$column_x0 + $column * $column_pitch + $lane_width}]
  lappend channels [list $x0 $row0_y [expr {$x0 + $channel_x}] $row0_top]
  if {$column == 0} {
    lappend channels [list $x0 $row1_y [expr {$x0 + $channel_x}] $row1_top]
    lappend channels [list $x0 $row2_y [expr {$x0 + $channel_x}] $die_height]
  }
}
lappend channels [list $column_x0 $row0_top $column_east $row1_y]

# The global placer ignores missing rows, so the channels get placement blockages as well. The
# channel between lane rows 0 and 1 keeps its rows under a soft blockage, which takes repair buffers
# only: port 1's lines cross it from the spine to the south band, and without rows their repeaters
# went round by the west band (946 um of wire for a 408 um hop).
foreach channel [lrange $channels 0 end-1] {
  remove_rows_in {*}$channel
  odb::dbBlockage_create $block {*}$channel
}
set repeater_channel [odb::dbBlockage_create $block {*}[lindex $channels end]]
$repeater_channel setSoft

# The global router took the channels between lanes, where every layer is free, for the buses
# from the spine to the south band, and overflowed at their mouths. Below M7 they are closed to
# wires, so those buses cross on M7 over the lanes. The closure stops a row short of each end,
# so that the rails of the band rows there keep their vias.
foreach layer_name {M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  foreach channel [lrange $channels 0 end-1] {
    lassign $channel x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $grid_y}] $x1 [expr {$y1 - $grid_y}]
  }
}

source [file join [file dirname [info script]] regions.tcl]
