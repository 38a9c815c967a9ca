# rfc_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 5000 [get_ports clk]

# AXI4-Lite clock
# In shift the divider's gate is held open by its test enable, so axil_clk follows clk edge for edge.
if {[info commands all_fanin] ne ""} {
  set clock_out_fanin [all_fanin -to [get_ports axil_clk_out] -flat -only_cells]
} else {
  set clock_out_fanin [get_fanin -to [get_ports axil_clk_out] -only_cells]
}
set divider_gate {}
foreach cell $clock_out_fanin {
  if {[string match "ICGx*_ASAP7_75t_*" [get_property $cell ref_name]]} {
    lappend divider_gate $cell
  }
}
set divider_clock_pin [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 $divider_clock_pin
create_generated_clock -name axil_clk_out -source $divider_clock_pin -master_clock axil_clk \
  -divide_by 1 [get_ports axil_clk_out]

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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan enable
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off times this mode with the chains shifting, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# Flat timing across both levels names its own reference, taken among the top's registers alone as
# here, because the lanes' registers would move the mean.
if {[info commands ::flat_port_reference] ne ""} {
  set outside [::flat_port_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# scan ports
# The tester drives and samples them in a fifth of the shift period.
set_input_delay {*}$outside -max 1000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports at their functional budgets
set_input_delay {*}$outside -max 270 [get_ports {in_valid* in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid* in_data*}]
set_output_delay {*}$outside -max 270 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
set_input_delay {*}$outside -max 310 [get_ports {eg0_ready eg1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {eg0_ready eg1_ready}]
set_output_delay {*}$outside -max 310 [get_ports {eg0_valid eg0_data* eg1_valid eg1_data*}]
set_output_delay {*}$outside -min 0 [get_ports {eg0_valid eg0_data* eg1_valid eg1_data*}]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock axil_clk_out -max 750 $axil_inputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -max 750 $axil_outputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs

# resets
set_input_delay {*}$outside 0 [get_ports {rst_n axil_rst_n}]

# rst_n is asserted and released at any time and feeds only its two-flop synchronizer, so it is bounded
# to one functional core cycle instead of timed against a clock edge.
set_max_delay 680 -from [get_ports rst_n]
# No hold check on the asynchronous rst_n, whose synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n is asynchronous like rst_n and feeds only its synchronizer, bounded like it.
set_max_delay 680 -from [get_ports axil_rst_n]
# No hold check on the asynchronous axil_rst_n, whose synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports axil_rst_n]
