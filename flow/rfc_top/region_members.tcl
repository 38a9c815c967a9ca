# Members of the top's placement regions, by register name
#
# Lane port registers are found by bus slice: 128 ingress bits, 64 broadcast data and 4 address
# bits, 82 report bits, 532 line bits and 6 queue level bits a lane. A merge's capture valid feeds
# only its pop logic, so it stays free to stand between the lane and the merge (in the strip its
# path to the entry selects missed by 195 ps).

set lane_slices {
  {^u_ingress\.lane_data\[(\d+)\]} 128 0
  {^u_ingress\.lane_(?:valid|commit|flush)\[(\d+)\]} 1 0
  {^u_config_broadcast\.bc_data\[(\d+)\]} 64 0
  {^u_config_broadcast\.bc_addr\[(\d+)\]} 4 0
  {^u_config_broadcast\.bc_valid\[(\d+)\]} 1 0
  {^u_split_engine\.capture_report\[(\d+)\]} 82 0
  {^u_split_engine\.capture_valid\[(\d+)\]} 1 0
  {^u_egress_low\.capture_line\[(\d+)\]} 532 0
  {^u_egress_low\.ln_credit\[(\d+)\]} 1 0
  {^u_egress_low\.capture_level\[(\d+)\]} 6 0
  {^u_egress_high\.capture_line\[(\d+)\]} 532 4
  {^u_egress_high\.ln_credit\[(\d+)\]} 1 4
  {^u_egress_high\.capture_level\[(\d+)\]} 6 4
  {^u_lane_status\.\w+_capture\[(\d+)\]} 1 0
  {^lane_rst_n\[(\d+)\]} 1 0
  {^lane_side_rst_n\[(\d+)\]} 1 0
}

set region_patterns {
  split_engine {^u_split_engine\.(ready_|taken|pick|commit_|versions|next_leaf|epoch|seed_next|last_lane)}
  split_engine {^u_config_broadcast\.(source_|seen_toggle|pool_sent)}
  egress_merge_1_7 {^u_egress_high\.(eg_|skid_)}
  egress_port_1_7 {^u_egress_high_slice\.(eg_|skid_)}
  egress_merge_0_7 {^u_egress_low\.(eg_|skid_)}
  egress_port_0_7 {^u_egress_low_slice\.(eg_|skid_)}
  ingress_ports {^u_ingress\.(port_|in_ready|beat_ready)}
  core_reset {^u_clock_reset\.u_core_sync\.}
}

# Egress word registers stand in zones along their port's pins, bit by bit, so each bit runs straight
# from its merge to its pin. A port's pins are its data bits 0 to 267, valid, ready and bits 268
# to 535 in that order, and a zone takes an equal share of them. The flags and the enables of the
# output gates stand in the middle zone, beside valid and ready.
set egress_zones 16
set egress_pins 538
set egress_bits {
  {^u_egress_high_slice\.(?:eg_data|skid_data)\[(\d+)\]} egress_port_1
  {^u_egress_high\.(?:eg_data|skid_data)\[(\d+)\]} egress_merge_1
  {^u_egress_low_slice\.(?:eg_data|skid_data)\[(\d+)\]} egress_port_0
  {^u_egress_low\.(?:eg_data|skid_data)\[(\d+)\]} egress_merge_0
}

# The output and skid gates of bit group g stand in the zone of the group's middle bit.
set gate_groups 16
set egress_gates {
  {^u_egress_high_slice\.g_group\[(\d+)\]\.u_(?:out|skid)_gate} egress_port_1
  {^u_egress_high\.g_group\[(\d+)\]\.u_(?:out|skid)_gate} egress_merge_1
  {^u_egress_low_slice\.g_group\[(\d+)\]\.u_(?:out|skid)_gate} egress_port_0
  {^u_egress_low\.g_group\[(\d+)\]\.u_(?:out|skid)_gate} egress_merge_0
}

# Copy c of a merge's entry selects drives bits c * 532 / 8 onwards, and stands in the zone of the
# middle one. Each copy holds the 16 selects of four lanes with four entries.
set select_copies {
  {^u_egress_high\.entry_select\[(\d+)\]} egress_merge_1
  {^u_egress_low\.entry_select\[(\d+)\]} egress_merge_0
}

# Each lane's first broadcast register stands halfway from the source to the lane's strip, so that
# the two hops after the source share the distance. Left free, the placer put it beside the lane.
set broadcast_near {
  {^u_config_broadcast\.near_data\[(\d+)\]} 64
  {^u_config_broadcast\.near_address\[(\d+)\]} 4
  {^u_config_broadcast\.near_valid\[(\d+)\]} 1
}

proc egress_zone {bit} {
  set pin [expr {$bit < 268 ? $bit : $bit + 2}]
  return [expr {$pin * $::egress_zones / $::egress_pins}]
}

proc region_of {name} {
  foreach {pattern width} $::broadcast_near {
    if {[regexp $pattern $name match bit]} {
      return broadcast_near_[expr {$bit / $width}]
    }
  }
  foreach {pattern region} $::egress_bits {
    if {[regexp $pattern $name match bit]} {
      return ${region}_[egress_zone $bit]
    }
  }
  foreach {pattern region} $::egress_gates {
    if {[regexp $pattern $name match group]} {
      set bit [expr {(2 * $group + 1) * 536 / (2 * $::gate_groups)}]
      return ${region}_[egress_zone $bit]
    }
  }
  foreach {pattern region} $::select_copies {
    if {[regexp $pattern $name match index]} {
      set bit [expr {(2 * ($index / 16) + 1) * 532 / 16}]
      return ${region}_[egress_zone $bit]
    }
  }
  foreach {pattern width base} $::lane_slices {
    if {[regexp $pattern $name match bit]} {
      return lane_ports_[expr {$base + $bit / $width}]
    }
  }
  foreach {region pattern} $::region_patterns {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return ""
}

# Cells that joined no group yet go to the group of their region. The scan swap replaces every
# flop by a new instance, so this runs again after it.
proc fill_regions {} {
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set region [region_of [string map {\\ {}} [$inst getName]]]
    if {$region eq ""} {
      continue
    }
    set group [$block findGroup $region]
    if {$group ne "NULL"} {
      $group addInst $inst
      dict incr counts $region
    }
  }
  dict for {region count} $counts {
    puts "rfc_top regions: $region takes $count cells"
  }
}
