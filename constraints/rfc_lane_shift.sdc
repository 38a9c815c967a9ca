# rfc_lane, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 5000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% at every corner.
set typical_only_macros [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only_macros]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only_macros
  set_timing_derate -late -cell_delay 1.10 $typical_only_macros
}

# scan enable
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off times this mode with the chains shifting.
  set_case_analysis 1 [get_ports scan_en]
}

# Port budgets are the functional ones, which hold at the shift period too.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
source $constraints_dir/rfc_lane_ports.sdc
