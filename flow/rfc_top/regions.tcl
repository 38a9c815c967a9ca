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

# split engine
# Its region lies behind the stretch of the west edge that carries clock, AXI4-Lite and scan, so
# that it neither crowds the ingress registers nor stands in their way.
set west_east [expr {$column_x0 - round($tap_halo * $dbu)}]
add_region split_engine [list 0 $low_lanes_end $west_east $high_lanes_begin] {name {
  regexp {^u_split_engine\.(ready_|pick|commit_|versions|next_leaf|epoch|seed_next|last_lane)} $name
}}

# egress
# Port 1 merges lanes 4 to 7, whose lines leave them at the spine. The merge to the pins did not
# fit one cycle from there (select fan-out, mux, 400 um down), so only the capture registers stay
# at the spine and the line buffers, merge and output registers of port 1 sit in the south band
# below lanes 0 and 1. The lines then cross from capture to buffer in a cycle of their own.
set port_1_height [expr {30 * $dbu}]
add_region egress_port_1 [list $column_x0 0 $column_east $port_1_height] {name {
  expr {[string match u_egress_high.* $name] && ![string match u_egress_high.capture_* $name]}
}}

# Port 0's output and skid registers lie in a strip along its pins.
set strip_height [expr {8 * $dbu}]
add_region egress_port_0 [list $column_east 0 $die_width $strip_height] {name {
  regexp {^u_egress_low\.(eg_|skid_|u_out_gate|u_skid_gate)} $name
}}
