# Lane placement
#
# Lanes are found by master and ordered by the index in their instance name (g_lane[n]). Lanes 0
# to 3 face the south band, lanes 4 and 5 are mirrored to face the spine from below, and lanes 6
# and 7 face it from above. Positions come from floorplan.tcl.

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "rfc_lane"} {
    if {![regexp {(\d+)} [$inst getName] match index]} {
      error "rfc_top lanes: no index in [$inst getName]"
    }
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]

set lane_places {
  0 {0 0 R0} 1 {1 0 R0} 2 {2 0 R0} 3 {3 0 R0}
  4 {0 1 MX} 5 {1 1 MX}
  6 {0 2 R0} 7 {1 2 R0}
}
set row_y [list $row0_y $row1_y $row2_y]

foreach entry $lanes {
  lassign $entry index inst
  lassign [dict get $lane_places $index] column row orientation
  set x [expr {$column_x0 + $column * $column_pitch}]
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    puts "rfc_top lanes: [$inst getName] moved to track from ([um $x], [um $y]) to ([um [$box xMin]], [um [$box yMin]])"
  }
  $inst setPlacementStatus FIRM
  puts "rfc_top lanes: lane $index [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) $orientation"
}
