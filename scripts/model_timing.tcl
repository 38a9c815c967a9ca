# Top timed with the lane's timing model in place of its netlist, one corner a session (make model-vs-flat)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "model_timing: FAIL $message"
  exit 1
}

set build [setting BUILD build]
set corner [setting MODEL_CORNER SS]
set mode func
set out_dir [setting MODEL_OUT $build/model]
if {$corner ni {SS FF}} { fail "MODEL_CORNER $corner is neither SS nor FF" }

# inputs
set top_netlist $build/rfc_top/6_final.v
set top_spef $build/rfc_top/6_final.spef
set lane_model $build/rfc_lane/views/rfc_lane_[string tolower $corner].lib
set sdc_file constraints/rfc_top.sdc
set budget_file constraints/lane_budget.csv
foreach file [list $top_netlist $top_spef $lane_model $sdc_file $budget_file] {
  if {![file readable $file]} { fail "missing input $file" }
}
file mkdir $out_dir
set out_base $out_dir/rfc_top_${corner}_$mode

set digests [open $out_base.inputs w]
foreach {role file} [list top_netlist $top_netlist top_spef $top_spef lane_model $lane_model] {
  puts $digests "$role [lindex [exec sha1sum $file] 0] [file normalize $file]"
}
close $digests

# libraries
set kit $::env(FLOW_HOME)/platforms/asap7
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lane_model

# netlist
read_verilog $top_netlist
link_design rfc_top

# The linker makes a black box of any cell it can't find and goes on, so every master is looked up.
set masters {}
foreach inst [get_cells -hierarchical *] {
  dict set masters [get_property $inst ref_name] 1
}
set unlinked [lmap master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]]} continue
  set master
}]
if {[llength $unlinked]} { fail "no timing view for [llength $unlinked] masters: [lrange [lsort $unlinked] 0 9]" }

set lanes {}
foreach inst [get_cells -filter "ref_name == rfc_lane" *] {
  if {![regexp {(\d+)} [get_name $inst] -> index]} { fail "no index in lane instance [get_full_name $inst]" }
  lappend lanes [list $index [get_full_name $inst] $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} { fail "[llength $lanes] instances of rfc_lane in $top_netlist, not 8" }

read_spef $top_spef

# constraints, with the derates of the flat timing
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
  if {$direction ne "clock"} {
    lappend port_groups [list $group $ports]
  }
}
close $budget

proc port_group_of {name} {
  set found {}
  foreach entry $::port_groups {
    lassign $entry group ports
    foreach pattern $ports {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  return $found
}

# One path group for each budget group of each instance, through the instance's pins of that group
set contexts {}
foreach lane $lanes {
  lassign $lane index name inst
  set pins_of {}
  foreach pin [get_pins -of_objects $inst] {
    set found [port_group_of [get_name $pin]]
    if {[llength $found] > 1} { fail "lane pin [get_full_name $pin] is in [llength $found] budget groups" }
    if {[llength $found] == 1} {
      dict lappend pins_of [lindex $found 0] $pin
    }
  }
  foreach entry $port_groups {
    set group [lindex $entry 0]
    if {![dict exists $pins_of $group]} { fail "no pin of $name is in budget group $group" }
    set id lane$index.[string trimright $group *_]
    group_path -name $id -through [dict get $pins_of $group]
    dict set contexts $id [list $name $group]
  }
}

# {group slack} of the worst path in each path group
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

# total and count of the negative endpoint slacks of one path group
proc negative_total {group delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -path_group [list $group] \
    -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0 -format end -no_line_splits]
  set total 0.0
  set count 0
  set table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match ---* $line]} {
      set table 1
      continue
    }
    if {$line eq "" || [regexp {^(max|min)_delay/(setup|hold) group } $line]} continue
    if {!$table} {
      if {![regexp {^(Required +Actual|Endpoint +Delay +Delay +Slack|No paths found\.)$} $line]} {
        fail "unparsed line in the endpoint report: $line"
      }
      continue
    }
    if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} { fail "unparsed line in the endpoint report: $line" }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $total $count]
}

set setup_worst [worst_by_group max]
set hold_worst [worst_by_group min]
foreach id [dict keys $contexts] {
  if {$id ni [sta::path_group_names]} { fail "path group $id was not made" }
}

proc columns {worst id delay} {
  if {![dict exists $worst $id]} {
    return {"" "" ""}
  }
  set slack [dict get $worst $id]
  lassign {0.0 0} total count
  if {$slack < 0} {
    lassign [negative_total $id $delay] total count
  }
  return [list [format %.1f $slack] [format %.1f $total] $count]
}

set csv [open $out_base.csv w]
puts $csv "level,corner,mode,parasitics,context,instance,group,setup_wns_ps,setup_tns_ps,setup_failing,hold_wns_ps,hold_tns_ps,hold_failing"
dict for {id context} $contexts {
  lassign $context instance group
  puts $csv [join [concat [list rfc_top $corner $mode extracted port $instance $group] \
    [columns $setup_worst $id max] [columns $hold_worst $id min]] ,]
}
close $csv
puts "model_timing: rfc_top $corner $mode with the lane model: [dict size $contexts] port contexts; table $out_base.csv"
