# rfc_lane, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 680 [get_ports clk]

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
  # Sign-off times the functional mode with shifting off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths are timed and repaired. scan_en only switches around
  # a shift, which runs at 5,000 ps, so its own paths get seven core cycles.
  set_multicycle_path -setup 7 -from [get_ports scan_en]
  # Hold of the scan_en multicycle stays on the launch edge.
  set_multicycle_path -hold 6 -from [get_ports scan_en]
}

# port budgets, drivers and loads
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
source $constraints_dir/rfc_lane_ports.sdc
