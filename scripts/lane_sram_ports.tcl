# Lane port groups whose first stage inside the lane starts or ends at an SRAM macro (make model-vs-flat)

proc fail {message} {
  puts stderr "lane_sram_ports: FAIL $message"
  exit 1
}

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir [expr {[info exists ::env(MODEL_OUT)] ? $::env(MODEL_OUT) : "$build/model"}]
set netlist $build/rfc_lane/6_final.v
set budget_file constraints/lane_budget.csv
set macros {fakeram7_128x64 fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}
foreach file [list $netlist $budget_file] {
  if {![file readable $file]} { fail "missing input $file" }
}

set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design rfc_lane
create_clock -name clk -period 680 [get_ports clk]

proc macros_of {pins} {
  set found {}
  foreach pin $pins {
    set master [get_property [$pin instance] ref_name]
    if {$master in $::macros} {
      dict set found $master 1
    }
  }
  return [lsort [dict keys $found]]
}

set budget [open $budget_file]
set header [gets $budget]
while {[string match #* $header]} {
  set header [gets $budget]
}
if {$header ne "group,direction,ports,max_ps,min_ps,driver,load_ff"} { fail "unparsed header in $budget_file" }
file mkdir $out_dir
set csv [open $out_dir/lane_sram_ports.csv w]
puts $csv "group,direction,macros"
while {[gets $budget line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 7} { fail "unparsed line in $budget_file: $line" }
  lassign $fields group direction patterns
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { fail "no lane port matches budget group $group" }
  switch $direction {
    clock continue
    input { set ends [get_fanout -from $ports -endpoints_only -flat] }
    output { set ends [get_fanin -to $ports -startpoints_only -flat] }
    default { fail "unparsed direction in $budget_file: $line" }
  }
  puts $csv "$group,$direction,[join [macros_of $ends] " "]"
}
close $budget
close $csv
puts "lane_sram_ports: table $out_dir/lane_sram_ports.csv"
