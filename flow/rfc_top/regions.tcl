# Placement regions of the top's registers
#
# The synthesized top is flat, and only registers and clock gates keep their module names, so a
# region holds those and the logic between them follows. The placer keeps other cells out of a
# region, so regions stay small.

proc add_region {name box member} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[apply $member [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "rfc_top regions: $name holds $count cells"
}

# lane port registers
# Every lane port is driven or captured by a top register, and the lane budgets assume that
# register sits next to the lane. Each lane gets a strip of band along its pin edge that holds
# the registers of its own ports, found by bus slice: 128 ingress bits, 64 broadcast data and 4
# address bits, 82 report bits and 532 line bits a lane.
set lane_slices {
  {^u_ingress\.lane_data\[(\d+)\]} 128 0
  {^u_ingress\.lane_(?:valid|commit|flush)\[(\d+)\]} 1 0
  {^u_config_broadcast\.bc_data\[(\d+)\]} 64 0
  {^u_config_broadcast\.bc_addr\[(\d+)\]} 4 0
  {^u_config_broadcast\.bc_valid\[(\d+)\]} 1 0
  {^u_split_engine\.capture_report\[(\d+)\]} 82 0
  {^u_split_engine\.capture_valid\[(\d+)\]} 1 0
  {^u_egress_low\.capture_line\[(\d+)\]} 532 0
  {^u_egress_low\.(?:capture_valid|ln_credit)\[(\d+)\]} 1 0
  {^u_egress_high\.capture_line\[(\d+)\]} 532 4
  {^u_egress_high\.(?:capture_valid|ln_credit)\[(\d+)\]} 1 4
  {^u_lane_status\.\w+_capture\[(\d+)\]} 1 0
  {^lane_rst_n\[(\d+)\]} 1 0
}

proc port_register_lane {name} {
  foreach {pattern width base} $::lane_slices {
    if {[regexp $pattern $name match bit]} {
      return [expr {$base + $bit / $width}]
    }
  }
  return -1
}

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
  add_region lane_ports_$index [list [$box xMin] $y0 [$box xMax] [expr {$y0 + $strip_depth}]] \
    [list name "expr {\[port_register_lane \$name\] == $index}"]
}

# split engine
# Its region lies behind the stretch of the west edge that carries clock, AXI4-Lite and scan, so
# that it neither crowds the ingress registers nor stands in their way.
set west_east [expr {$column_x0 - round($tap_halo * $dbu)}]
add_region split_engine [list 0 $low_lanes_end $west_east $high_lanes_begin] {name {
  regexp {^u_split_engine\.(ready_|pick|commit_|versions|next_leaf|epoch|seed_next|last_lane)} $name
}}

# egress
# Both merges sit beside their lanes' lines: port 0 in the south band, port 1 in the spine, so
# that only merged lines travel. The output and skid registers of each port lie in a strip along
# its pins.
set strip_height [expr {8 * $dbu}]
add_region egress_port_1 [list $column_x0 0 $column_east $strip_height] {name {
  regexp {^u_egress_high\.(eg_|skid_|u_out_gate|u_skid_gate)} $name
}}
add_region egress_port_0 [list $column_east 0 $die_width $strip_height] {name {
  regexp {^u_egress_low\.(eg_|skid_|u_out_gate|u_skid_gate)} $name
}}
