# Flat timing across both levels, one corner and mode a session (make flat)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "flat_timing: FAIL $message"
  exit 1
}

proc stamp {step} {
  puts "flat_timing: $step done after [expr {[clock seconds] - $::started}] s"
}

set started [clock seconds]
set build [setting BUILD build]
set level [setting FLAT_LEVEL rfc_top]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set parasitics [setting FLAT_PARASITICS extracted]
set out_dir [setting FLAT_OUT $build/flat]

if {$level ni {rfc_top rfc_lane}} { fail "FLAT_LEVEL $level is neither rfc_top nor rfc_lane" }
if {$corner ni {SS FF}} { fail "FLAT_CORNER $corner is neither SS nor FF" }
if {$mode ni {func shift}} { fail "FLAT_MODE $mode is neither func nor shift" }
if {$parasitics ni {extracted estimated}} { fail "FLAT_PARASITICS $parasitics is neither extracted nor estimated" }

# inputs
set lane_netlist [setting FLAT_LANE_NETLIST $build/rfc_lane/6_final.v]
set lane_spef [setting FLAT_LANE_SPEF $build/rfc_lane/6_final.spef]
set inputs [list $lane_netlist $lane_spef]
if {$level eq "rfc_top"} {
  set top_netlist [setting FLAT_TOP_NETLIST $build/rfc_top/6_final.v]
  set top_spef [setting FLAT_TOP_SPEF $build/rfc_top/6_final.spef]
  lappend inputs $top_netlist $top_spef
}
set constraints [setting FLAT_CONSTRAINTS constraints]
set sdc_file $constraints/[expr {$mode eq "func" ? "$level.sdc" : "${level}_shift.sdc"}]
set budget_file [setting FLAT_BUDGET $constraints/lane_budget.csv]
lappend inputs $sdc_file $budget_file
foreach file $inputs {
  if {![file readable $file]} { fail "missing input $file" }
}
file mkdir $out_dir
set out_base $out_dir/${level}_${corner}_$mode

# The budget report compares tables only where they were timed from the same lane.
set digests [open $out_base.inputs w]
foreach {role file} [concat [list lane_netlist $lane_netlist lane_spef $lane_spef budget $budget_file] \
    [expr {$level eq "rfc_top" ? [list top_netlist $top_netlist top_spef $top_spef] : {}}]] {
  puts $digests "$role [lindex [exec sha1sum $file] 0] [file normalize $file]"
}
close $digests

# libraries
# The macros have a typical view only, which serves both corners under the constraints' 10% derate.
set kit $::env(FLOW_HOME)/platforms/asap7
set macros [setting FLAT_MACROS {fakeram7_128x64 fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# netlists
read_verilog $lane_netlist
if {$level eq "rfc_top"} {
  read_verilog $top_netlist
}
link_design $level

# The linker makes a black box of any cell it can't find and goes on, so every leaf master is looked up.
set masters {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical]} {
    dict set masters [get_property $inst ref_name] 1
  }
}
set unlinked {}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} { fail "no timing view for [llength $unlinked] masters: [lrange [lsort $unlinked] 0 9]" }
stamp link

# lane instances
proc lane_index {inst} {
  if {![regexp {(\d+)} [get_name $inst] -> index]} { fail "no index in lane instance [get_full_name $inst]" }
  return $index
}

if {$level eq "rfc_top"} {
  set lanes {}
  foreach inst [get_cells -quiet -filter "ref_name == rfc_lane" *] {
    if {![get_property $inst is_hierarchical]} { fail "lane [get_full_name $inst] is not linked to the lane netlist" }
    lappend lanes [list [lane_index $inst] [get_full_name $inst] $inst]
  }
  set lanes [lsort -integer -index 0 $lanes]
  if {![llength $lanes]} { fail "no instance of rfc_lane in $top_netlist" }
  puts "flat_timing: [llength $lanes] lanes: [lmap lane $lanes { lindex $lane 1 }]"
}

# parasitics
if {$level eq "rfc_top"} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path [lindex $lane 1] $lane_spef
  }
} else {
  read_spef $lane_spef
}

# A driver without parasitics is allowed only where its net has no load, as on an adder's unused carry.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed line in the annotation report: $line"
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
}
stamp parasitics

# port reference
# The top's sign-off counts its port budgets from the register nearest the mean clock arrival at the
# top's own registers, the lanes being macros there. The constraints call this in place of their own
# choice, so that the lanes' registers, which sit deeper in the tree, don't move the reference.
proc flat_port_reference {clock} {
  foreach procedure {::clock_arrival::active_edge ::clock_arrival::at_vertex} {
    if {[info commands $procedure] eq ""} { fail "the constraints' clock arrival helper has no $procedure" }
  }
  foreach other [all_clocks] {
    if {![$other is_virtual]} { set_propagated_clock $other }
  }
  sta::worst_slack_cmd max
  set clock_name [get_name [get_clocks $clock]]
  set lane_prefixes [lmap lane $::lanes { string cat [lindex $lane 1] / }]
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $lane_prefixes {
      if {[string first $prefix $name] == 0} { set inside 1; break }
    }
    if {$inside} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times $clock_name $::corner]} continue
    dict set latencies $pin [list $name [dict get $times $clock_name $::corner] \
      [dict exists [::clock_arrival::at_vertex $vertex rise 1] $clock_name $::corner]]
  }
  if {![dict size $latencies]} { fail "no register of the top is clocked by $clock_name" }
  set total 0.0
  dict for {pin entry} $latencies { set total [expr {$total + [lindex $entry 1]}] }
  set mean [expr {$total / [dict size $latencies]}]
  set ranked {}
  dict for {pin entry} $latencies {
    lassign $entry name time upright
    if {$upright} { lappend ranked [list [expr {abs($time - $mean)}] $name $pin] }
  }
  if {![llength $ranked]} { fail "every top register of $clock_name is clocked inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  puts [format "flat_timing: port reference of %s: %s, %.1f ps from the mean of %d top registers at %.1f ps" \
    $clock_name $name [expr {$offset * 1e12}] [dict size $latencies] [expr {$mean * 1e12}]]
  return [list -clock $clock_name -reference_pin $pin]
}

# constraints
# Functional mode holds scan_en at 0 as sign-off does. Shift leaves it free, because OpenSTA passes no
# edge through a clock gate whose test enable is held at 1; capture paths are then timed at the shift
# period as well, which changes no hold check.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::SIGNOFF_MODE func
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The constraints set these too. They are set again so that no flat result is ever taken without them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells -quiet [lmap macro $macros { string cat */ $macro }]]
if {[llength $typical_only] != [llength $macros]} { fail "timing views of the macros $macros not all read" }
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
stamp constraints

# port groups
set budget [open $budget_file]
set header [gets $budget]
while {[string match #* $header]} {
  set header [gets $budget]
}
if {$header ne "group,direction,ports,max_ps,min_ps,driver,load_ff"} { fail "unparsed header in $budget_file: $header" }
set port_groups {}
while {[gets $budget line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 7} { fail "unparsed line in $budget_file: $line" }
  lassign $fields group direction ports
  if {$direction ni {clock input output}} { fail "unparsed direction in $budget_file: $line" }
  lappend port_groups [list $group $direction $ports]
}
close $budget

proc port_group_of {port_name} {
  set found {}
  foreach entry $::port_groups {
    lassign $entry group direction ports
    foreach pattern $ports {
      if {[string match $pattern $port_name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} { fail "lane port $port_name is in [llength $found] budget groups" }
  return [lindex $found 0]
}

# path groups
# Each context gets its own path group. A path may fall into several named groups, so the lane's own
# group runs from its registers to its endpoints, and a path that crosses a lane pin lands in that
# pin's group alone.
set contexts {}
if {$level eq "rfc_top"} {
  proc by_owner {pins} {
    set owned {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set slash [string first / $name]
      if {$slash > 0} {
        dict lappend owned [string range $name 0 [expr {$slash - 1}]] $pin
      }
    }
    return $owned
  }
  # Unloaded drivers and the register files' write clocks count as endpoints too, but can't end a path group.
  set startpoints_of [by_owner [all_registers -clock_pins]]
  set endpoints {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin direction] ne "output" && ![sta::is_clock $pin]} {
      lappend endpoints $pin
    }
  }
  set endpoints_of [by_owner $endpoints]
  foreach lane $lanes {
    lassign $lane index name inst
    if {![dict exists $endpoints_of $name] || ![dict exists $startpoints_of $name]} {
      fail "no register inside $name"
    }
    set pins_of {}
    foreach pin [get_pins -of_objects $inst] {
      dict lappend pins_of [port_group_of [get_name $pin]] $pin
    }
    group_path -name lane$index -from [dict get $startpoints_of $name] -to [dict get $endpoints_of $name]
    dict set contexts lane$index [list lane $name ""]
    foreach entry $port_groups {
      lassign $entry group direction
      if {$direction eq "clock"} continue
      if {![dict exists $pins_of $group]} { fail "no pin of $name is in budget group $group" }
      set id lane$index.[string trimright $group *_]
      group_path -name $id -through [dict get $pins_of $group]
      dict set contexts $id [list port $name $group]
    }
  }
} else {
  set grouped {}
  foreach port [get_ports *] {
    dict lappend grouped [port_group_of [get_name $port]] $port
  }
  foreach entry $port_groups {
    lassign $entry group direction
    if {$direction eq "clock"} continue
    if {![dict exists $grouped $group]} { fail "no port of the lane is in budget group $group" }
    set id lane.[string trimright $group *_]
    if {$direction eq "input"} {
      group_path -name $id -from [dict get $grouped $group]
    } else {
      group_path -name $id -to [dict get $grouped $group]
    }
    dict set contexts $id [list port rfc_lane $group]
  }
}
stamp groups

# slacks
proc worst_by_group {delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -format slack_only]
  set worst {}
  set table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match ---* $line]} {
      set table 1
      continue
    }
    if {!$table || $line eq ""} continue
    set slack [lindex $line end]
    if {![string is double -strict $slack]} { fail "unparsed line in the slack report: $line" }
    dict set worst [lrange $line 0 end-1] $slack
  }
  if {!$table} { fail "no slack table in the report: $text" }
  return $worst
}

# {group {total count}} of the negative slacks, each endpoint at its worst path in the group
proc negative_totals {delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max 0 -format end -no_line_splits]
  set totals {}
  set group ""
  set table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> side check name]} {
      set group $name
      set table 0
      dict set totals $group {0.0 0}
      continue
    }
    if {[string match ---* $line]} {
      set table 1
      continue
    }
    if {$line eq ""} continue
    if {!$table} {
      if {![regexp {^(Required +Actual|Endpoint +Delay +Delay +Slack|No paths found\.)$} $line]} {
        fail "unparsed line in the endpoint report: $line"
      }
      continue
    }
    if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} { fail "unparsed line in the endpoint report: $line" }
    if {$slack < 0} {
      lassign [dict get $totals $group] total count
      dict set totals $group [list [expr {$total + $slack}] [incr count]]
      dict set ::failing $delay [lindex $line 0] 1
    }
  }
  return $totals
}

proc negative_total {group delay} {
  if {![dict exists $::negative $delay]} {
    dict set ::negative $delay [negative_totals $delay]
  }
  if {![dict exists $::negative $delay $group]} { fail "no endpoint report for path group $group" }
  return [dict get $::negative $delay $group]
}
set negative {}
set failing {max {} min {}}

# {wns tns failing} over a set of groups; wns is empty where no path is constrained
proc summary {worst groups delay} {
  set wns ""
  set tns 0.0
  set failing 0
  foreach group $groups {
    if {![dict exists $worst $group]} continue
    set slack [dict get $worst $group]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      lassign [negative_total $group $delay] total count
      set tns [expr {$tns + $total}]
      incr failing $count
    }
  }
  return [list $wns $tns $failing]
}

set setup_worst [worst_by_group max]
set hold_worst [worst_by_group min]
stamp timing
foreach group [dict keys $contexts] {
  if {$group ni [sta::path_group_names]} { fail "path group $group was not made" }
}

# The remaining groups (clocks, path delays, gating and asynchronous checks) hold the top's own paths,
# or the lane's internal paths when it is timed alone.
set own_groups {}
foreach group [lsort -unique [concat [dict keys $setup_worst] [dict keys $hold_worst]]] {
  if {![dict exists $contexts $group] && $group ne "unconstrained"} {
    lappend own_groups $group
  }
}
set all_groups [concat [dict keys $contexts] $own_groups]

set rows {}
proc add_row {context instance group groups} {
  lassign [summary $::setup_worst $groups max] setup_wns setup_tns setup_failing
  lassign [summary $::hold_worst $groups min] hold_wns hold_tns hold_failing
  lappend ::rows [list $context $instance $group $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
}

add_row design "" "" $all_groups
if {$level eq "rfc_top"} {
  add_row top "" "" $own_groups
} else {
  add_row lane rfc_lane "" $own_groups
}
dict for {id context} $contexts {
  lassign $context kind instance group
  add_row $kind $instance $group [list $id]
}

# The design counts each endpoint once, at its worst path in any group.
lset rows 0 4 [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
lset rows 0 5 [dict size [dict get $failing max]]
lset rows 0 7 [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
lset rows 0 8 [dict size [dict get $failing min]]

# table
proc picoseconds {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.1f $value]
}

set csv [open $out_base.csv w]
puts $csv "level,corner,mode,parasitics,context,instance,group,setup_wns_ps,setup_tns_ps,setup_failing,hold_wns_ps,hold_tns_ps,hold_failing"
foreach row $rows {
  lassign $row context instance group setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
  if {$setup_wns eq ""} {
    set setup_tns ""
    set setup_failing ""
  }
  if {$hold_wns eq ""} {
    set hold_tns ""
    set hold_failing ""
  }
  puts $csv [join [list $level $corner $mode $parasitics $context $instance $group \
    [picoseconds $setup_wns] [picoseconds $setup_tns] $setup_failing \
    [picoseconds $hold_wns] [picoseconds $hold_tns] $hold_failing] ,]
}
close $csv

# worst paths of the failing contexts
set report [open $out_base.rpt w]
puts $report "$level $corner $mode, $parasitics parasitics"
close $report
dict for {group slack} $setup_worst {
  if {$slack < 0 && $group ne "unconstrained"} {
    report_checks -path_delay max -path_group [list $group] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_base.rpt
  }
}
dict for {group slack} $hold_worst {
  if {$slack < 0 && $group ne "unconstrained"} {
    report_checks -path_delay min -path_group [list $group] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_base.rpt
  }
}

# The top's own paths against its sign-off
# With FLAT_SIGNOFF_TIMING set to the sign-off command's timing folder of this mode and corner, each
# path of its setup and hold reports is timed again here, from the same startpoint to the same endpoint.
set signoff_timing [setting FLAT_SIGNOFF_TIMING ""]
if {$signoff_timing ne ""} {
  proc timing_object {text} {
    set name [lindex [split [string trim $text]] 0]
    foreach kind {get_ports get_cells get_pins} {
      set found [$kind -quiet $name]
      if {[llength $found]} { return $found }
    }
    fail "no port, cell or pin $name in the flat design"
  }
  set compare [open $out_base.signoff.csv w]
  puts $compare "check,startpoint,endpoint,signoff_slack_ps,flat_slack_ps,difference_ps"
  foreach {check delay} {setup max hold min} {
    set report_file $signoff_timing/$check.rpt
    if {![file readable $report_file]} { fail "missing sign-off report $report_file" }
    set start ""
    set end ""
    set paths 0
    set handle [open $report_file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^Startpoint: (.+)$} $line -> start]} continue
      if {[regexp {^Endpoint: (.+)$} $line -> end]} continue
      if {![regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} continue
      if {$start eq "" || $end eq ""} { fail "slack without startpoint or endpoint in $report_file" }
      set reference [expr {$slack * 1000.0}]
      set from [timing_object $start]
      set to [timing_object $end]
      # A path that starts or ends at a lane's pin was timed on the lane's model there, and runs on
      # into the lane here, so it is listed without a flat figure.
      set lane_end 0
      foreach object [list $from $to] {
        if {![catch {get_property $object ref_name} master] && $master eq "rfc_lane"} { set lane_end 1 }
      }
      if {$lane_end} {
        puts $compare [join [list $check [lindex $start 0] [lindex $end 0] [format %.1f $reference] "lane pin" ""] ,]
      } else {
        set found [find_timing_paths -path_delay $delay -from $from -to $to]
        if {![llength $found]} { fail "no flat path from $start to $end" }
        set flat [get_property [lindex $found 0] slack]
        puts $compare [join [list $check [lindex $start 0] [lindex $end 0] [format %.1f $reference] [format %.1f $flat] \
          [format %.1f [expr {$flat - $reference}]]] ,]
      }
      set start ""
      set end ""
      incr paths
    }
    close $handle
    if {!$paths} { fail "no path in $report_file" }
  }
  close $compare
}

lassign [lindex $rows 0] context instance group setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
puts "flat_timing: $level $corner $mode ($parasitics): setup WNS [picoseconds $setup_wns] ps, TNS [picoseconds $setup_tns] ps,\
  hold WNS [picoseconds $hold_wns] ps; table $out_base.csv"
stamp all
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns eq ""} { fail "no $check check was timed" }
  if {$wns < 0} { fail "$check WNS [picoseconds $wns] ps; the worst paths are in $out_base.rpt" }
}
