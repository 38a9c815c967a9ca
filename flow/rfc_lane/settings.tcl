# Lane partition settings by stage

# general
set top_module rfc_lane
set sdc_file constraints/rfc_lane.sdc
set clock_port clk
set signal_layers M2-M6
set clock_layers M4-M6
set slew_margin 10
set cap_margin 10
set setup_margin 10.0
set hold_margin 10.0
# The kit's thin cells crowd pin access, and flops and latches without a scan twin would leave
# the chains; every repair keeps off them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx*DC_*}
set port_buffer BUFx2_ASAP7_75t_R

# synthesis
# The wrappers keep each macro beside the registers that launch its inputs.
set synth_keep_modules {rfc_sram_map rfc_sram_leaf rfc_sram_stage rfc_sram_queue}

# floorplan
# Outline from the trial synthesis: 5,870 um2 of cells and 12,462 um2 of macros at 63% of the
# core, in the plan's aspect of 190 to 155, on whole sites and rows. A width of 0 sizes the core
# from the netlist again (floorplan.tcl).
set core_utilization 0.63
set core_aspect [expr { 190.0 / 155.0 }]
set core_width 188.838
set core_height 154.170
set core_margin {0.27 0.27 0.216 0.216}
set pin_layer M5
set pin_corner_keepout 2.0
# A channel gives each macro of a pair 8 um along its pin edge: some 670 um2 beside a staging
# macro, against about 100 um2 for its 138 input registers with five hold buffers an input.
# The rest is room for the wires to its 267 pins. Taps keep a 2 um halo round every macro.
set macro_channel 16.0
set macro_min_gap 14.0
set tap_distance 25
set tap_halo 2
set scan_chains 2
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# place
set place_density 0.62
set place_seed 1
set scan_strip_um 12.0
set scan_not_last ""

# cts
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30

# grt
set route_adjustments {M2-M6 0.25}

# route
set route_iterations 64

# eco
# With the rebudget's output hold of 65 ps, hold repair on estimated wires put up to four buffers
# on each ln_data output, which then missed setup by 15.9 ps on extracted wires (lane run 11a).
# The ECO takes out hold buffers that lie on paths that miss setup, as far as hold at FF allows,
# and repairs setup and hold on the extracted wires, as at the top.
set eco_hold 1
set eco_setup 1
set eco_setup_margin 10.0

# final
# Each Vt has its own implant, so each gets fillers of its own.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
