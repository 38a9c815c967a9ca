# rfc_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 680 [get_ports clk]

# AXI4-Lite clock
# The divider's gate is the clock gate that feeds axil_clk_out. It is found by its master because sign-off
# reads the layout flat, and any size or Vt of ICGx is taken because repair may swap it. The egress merges
# hold clock gates of the same master, which lie outside this fan-in.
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

# The gate passes every other clk pulse, so axil_clk rises on clk edge 1, falls on edge 2 and rises again
# on edge 5 (1,360 ps period, 340 ps high).
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} $divider_clock_pin

# forwarded AXI4-Lite clock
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
  # Sign-off times the functional mode with shifting off.
  set_case_analysis 0 [get_ports scan_en]
  # With scan_en at 0 every scan flop and every lane takes its functional input, so the chains' own
  # wires carry nothing in this mode. The lanes' timing views and the kit's scan flops keep their
  # scan setup checks regardless, and the hops to the far lanes (up to 940 um) do not fit a core
  # cycle. The shift-mode constraints time them at 5,000 ps. The floorplan check proves that every
  # SE pin and every lane's scan_en hangs on scan_en through buffers alone.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
  set chain_ends [get_pins -quiet -hierarchical {*/SI g_lane*/scan_in*}]
  if {[llength $chain_ends]} {
    set_false_path -to $chain_ends
  }
} else {
  # The flow leaves scan_en free so that shift paths and the clock gates' test path are timed and repaired.
  # scan_en only switches around a shift, which runs at 5,000 ps, so its own paths get seven core cycles
  # (4,760 ps) into clk registers and three axil_clk cycles (4,080 ps) into axil_clk registers. Each pair
  # names its capturing clock, and the hold multiplier counts cycles of that clock (-end), so hold stays
  # on the launch edge for both.
  set_multicycle_path -setup 7 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 6 -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks axil_clk]
  set_multicycle_path -hold 2 -end -from [get_ports scan_en] -to [get_clocks axil_clk]

  # The chains carry data only while shifting, which the shift-mode constraints time at 5,000 ps. Here
  # their hops, up to 900 um from the west edge to a lane's scan pins, get three cycles of the capturing
  # clock (2,040 ps into clk registers, 4,080 ps into axil_clk registers), and hold stays on the launch
  # edge in that clock's cycles, so the flow still repairs it.
  set chain_ends [get_pins -quiet -hierarchical {*/SI g_lane*/scan_in*}]
  if {[llength $chain_ends]} {
    set_multicycle_path -setup 3 -end -to $chain_ends
    set_multicycle_path -hold 2 -end -to $chain_ends
  }
  set_multicycle_path -setup 3 -end -to [get_ports scan_out*]
  set_multicycle_path -hold 2 -end -to [get_ports scan_out*]
}

# Port budgets count from the mean arrival of clk at the registers.
# Flat timing across both levels names its own reference, taken among the top's registers alone as
# here, because the lanes' registers would move the mean.
if {[info commands ::flat_port_reference] ne ""} {
  set outside [::flat_port_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# ingress, west edge
set_input_delay {*}$outside -max 270 [get_ports {in_valid* in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid* in_data*}]
set_output_delay {*}$outside -max 270 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# egress, south edge
set_input_delay {*}$outside -max 310 [get_ports {eg0_ready eg1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {eg0_ready eg1_ready}]
set_output_delay {*}$outside -max 310 [get_ports {eg0_valid eg0_data* eg1_valid eg1_data*}]
set_output_delay {*}$outside -min 0 [get_ports {eg0_valid eg0_data* eg1_valid eg1_data*}]

# AXI4-Lite, west edge, from the forwarded clock
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock axil_clk_out -max 750 $axil_inputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -max 750 $axil_outputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs

# scan ports
# They carry data only while shifting, so in this mode they take a nominal 100 ps outside and leave most
# of the cycle to the wires between the west edge and the far lanes.
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
set_input_delay {*}$outside 0 [get_ports {rst_n axil_rst_n}]

# rst_n is asserted and released at any time and feeds only its two-flop synchronizer, so it is bounded
# to one core cycle instead of timed against a clock edge. The bound counts from the port's input delay,
# which starts at the mean clock arrival, to the synchronizer's clock pin, so clock latency stays in at
# both ends and the cycle is left to the wire.
set_max_delay 680 -from [get_ports rst_n]
# No hold check on the asynchronous rst_n, whose synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n is asynchronous like rst_n and feeds only the synchronizer on axil_clk, bounded to one core cycle.
set_max_delay 680 -from [get_ports axil_rst_n]
# No hold check on the asynchronous axil_rst_n, whose synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports axil_rst_n]
