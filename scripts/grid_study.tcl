# Power grid study of the top: static drop of one supply net for a grid variant on a placed DEF
#
# A design study, not a check: sign-off's ir check judges the routed top. The study rebuilds the
# grid of a placed top from a variant of flow/rfc_top/pdn.tcl and solves one net with OpenROAD's
# analysis, which draws a hardened block's current at the middle of each of its pin shapes as
# sign-off's does (the router's own analysis spreads it over the block's vias and read a third of
# the drop on the same grid). Cell powers come from a sign-off run's power/instances.tsv, matched by
# name, so cells that the flow renamed or added since that placement draw nothing: the study reads
# low by their share. Layer resistances are those that sign-off's ir check uses for the kit.
#
#   GRID_DEF     placed DEF of the top (build/rfc_top/3_place.def)
#   GRID_LEFS    technology, cell and lane LEFs
#   GRID_PDN     grid variant (a copy of flow/rfc_top/pdn.tcl)
#   GRID_POWERS  power/instances.tsv of a sign-off run of the top
#   GRID_BLOCKS  master and mW of each hardened block, from its own sign-off run (rfc_lane 111.56)
#   GRID_VSRC    bump points of the net: x, y, size in um and volts a line
#   GRID_NET     VDD or VSS
#   GRID_OUT     stem of the output files
#
#   openroad -no_init -no_splash -threads 4 -exit scripts/grid_study.tcl
#
# With cells placed, rebuilding the grid loses the vias of the rail on the die's lower edge
# (PDN-0195), which leaves VSS's bottom rail unconnected: the study runs on VDD.

foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach { layer ohms } { M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                         V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 } {
  [$tech findLayer $layer] setResistance $ohms
}

# the grid as built, taken up, and the variant built in its place
source flow/rfc_top/pdn.tcl
pdngen -ripup
pdngen -reset
source $::env(GRID_PDN)
pdngen

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set table [open $::env(GRID_POWERS)]
gets $table header
if { [lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w" } {
  error "grid study: unexpected header in $::env(GRID_POWERS): $header"
}
set matched 0
set matched_w 0.0
set missed_w 0.0
while { [gets $table line] >= 0 } {
  set fields [split $line "\t"]
  set name [string map {[ \\[ ] \\]} [lindex $fields 0]]
  set watts [lindex $fields end]
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [dict exists $::env(GRID_BLOCKS) [[$inst getMaster] getName]] } {
    set watts [expr { [dict get $::env(GRID_BLOCKS) [[$inst getMaster] getName]] / 1e3 }]
  }
  if { $inst ne "NULL" } {
    set_pdnsim_inst_power -inst $name -power $watts
    incr matched
    set matched_w [expr { $matched_w + $watts }]
  } else {
    set missed_w [expr { $missed_w + $watts }]
  }
}
close $table
puts [format "grid study: %d instances matched, %.1f mW; %.1f mW unmatched" $matched \
  [expr { $matched_w * 1e3 }] [expr { $missed_w * 1e3 }]]

set net $::env(GRID_NET)
set out $::env(GRID_OUT)
analyze_power_grid -net $net -vsrc $::env(GRID_VSRC) -voltage_file ${out}_$net.voltage.csv
