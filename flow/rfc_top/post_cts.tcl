# Clock balance of the lanes
#
# A lane's registers are clocked by its pin plus its own tree, which its timing view folds into
# the arcs. When that sum runs late against the top's registers beside it, paths into the lane
# gain what paths out of it lose, so the two worst slacks show the error: half their difference
# is how far the lane's clock should move (positive: earlier).

set report [open $reports/lane_clocks.rpt w]
puts $report [format "%-22s %10s %10s %10s %10s" lane clock_ps in_ps out_ps shift_ps]

proc worst_path_slack {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_lane" && [regexp {(\d+)} [$inst getName] match index]} {
    lappend lanes [list $index [$inst getName]]
  }
}
foreach entry [lsort -integer -index 0 $lanes] {
  set name [lindex $entry 1]
  set pattern [string map {\\ {}} $name]
  set clock [get_property [get_pins $pattern/clk] arrival_max_rise]
  set in [worst_path_slack -to [get_pins $pattern/* -filter "direction == input"]]
  set out [worst_path_slack -from [get_pins $pattern/* -filter "direction == output"]]
  set shift ""
  if {$in ne "" && $out ne ""} {
    set shift [format %.1f [expr {($in - $out) / 2.0}]]
  }
  puts $report [format "%-22s %10.1f %10s %10s %10s" $pattern $clock \
    [expr {$in eq "" ? "-" : [format %.1f $in]}] [expr {$out eq "" ? "-" : [format %.1f $out]}] $shift]
}
close $report
puts "rfc_top: lane clock balance in $reports/lane_clocks.rpt"
