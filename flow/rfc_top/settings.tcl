# Top level settings by stage

# general
set top_module rfc_top
set sdc_file constraints/rfc_top.sdc
set clock_port clk
# Over the lanes only M7 is free for the top's signals.
set signal_layers M2-M7
set clock_layers M4-M7
set slew_margin 10
set cap_margin 10
set setup_margin 10.0
set hold_margin 10.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx*DC_*}
set port_buffer BUFx2_ASAP7_75t_R
# No limit covers neighbour switching on the wires over the lanes, so repair adds no buffers
# against it (16,000 in one global-route repair).
set block_noise_repair 0
# Hold repair of the tree and global-route stages stopped at its default cap of 20% of the cells
# with 1,011 shift hops still short at FF (sign-off of run f3). A chain hop between line buffer
# entries on different clock gates needs one or two buffers.
set hold_buffer_percent 40
# Hold is repaired in the ECO alone, on extracted wires and the built tree. The tree and global-route
# stages' repairs on estimated wires left 28,574 hold buffers in the final top (run 09n).
set estimate_hold_repair 0
set block_lefs [list $::env(BUILD)/rfc_lane/views/rfc_lane.lef]
set block_libs [list \
  slow $::env(BUILD)/rfc_lane/views/rfc_lane_ss.lib \
  typical $::env(BUILD)/rfc_lane/views/rfc_lane_tt.lib \
  fast $::env(BUILD)/rfc_lane/views/rfc_lane_ff.lib]

# synthesis
set synth_blackboxes {rfc_lane}

# floorplan
# floorplan.tcl clears the channels of rows itself, so the halo only keeps rows off the lanes'
# edges and the bands keep their depth.
set tap_distance 25
set tap_halo 1.0
# Chain 2n + c passes lane n's chain c first, then top flops.
set scan_chains 16
set scan_chain_start port_net
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# place
set place_density 0.55
# The placer's draw moves the top's ECO result by more than its margin: with the first draw the
# tree came out 109 ps wide, port 0's slice leaves 30 to 36 ps late, and the routed top ended at
# -18.3 ps after the ECO (run 13b); the third draw ended at +10.0 ps (run 13d). With the merge's
# queue levels and the tree's 150 um limit, the third draw left port 1's hop at -71.6 ps (run 14d)
# and the fourth the ready inputs of both egress slices within 12 ps (run 14f).
set place_seed 4
set scan_strip_um 12.0
set scan_not_last {*_sync.meta*}
# Chains take the flops of one clock gate in a row (scan_stitch.tcl).
set scan_gate_order 1

# cts
# The lanes stay on the clock net, so that the tree builder reaches each lane's clock pin early
# by the insertion delay of its timing view.
set macro_clock_pins {}
# The top's tree spans 850 um around the lanes: strong buffers and a looser skew bound took its
# register latency at SS from about 950 to 800 ps, with 95% of the registers still within 30 ps.
# LVT buffers, since the tree is 10 to 20 buffers deep and RVT ones left the registers at 510 to
# 860 ps.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 60
set clock_max_skew 100

# grt
# Setup repair on the global routes resized a few cells whose change doubled the failing ends
# (TNS -59 to -138 ns in run f), so the top keeps the repairs of placement and the tree, and
# global routing mends hold only.
set grt_setup_repair 0
set route_adjustments {M2-M7 0.25}

# route
set route_iterations 64

# eco
# Hold on extracted wires read 40 ps short at FF where global-route estimates had met it (sign-off
# of runs f3 and h), so the routed top gets a hold repair of its own.
set eco_hold 1
# The tree and global-route stages repair setup on estimated wires, and the routed top still missed
# by 270 ps at SS (run k), so the ECO sizes cells on the extracted wires as well (run l).
set eco_setup 1
set eco_setup_margin 10.0
# At the router's default weighing of area against slack, the ECO stopped after 34 resizes with
# 119 ends still missing (run 09c).
set eco_area_per_period 20
# Sizing alone left the split engine's grant 2.2 ps short from lane 2's report stage (run 09n),
# whose leaf buffer came 136 ps after the grant registers' (run 09m) and whose registers had 78 ps
# of setup slack on their own inputs, so the last round clocks such launching registers earlier.
set eco_launch_sizing 1
set eco_launch_keep_groups {^(ingress_ports|egress_port_\d+_\d+)$}
# The setup repair stopped once the worst end was out of its reach and left 124 others that sizing
# could close, most of them long hops with buffer chains of x1 to x3 cells (run 13a), so it goes on
# with the ends within reach.
set eco_close_reachable 1
# After that one end was left at -28.4 ps, lane 7's busy flag into any_busy, launched 71 ps after
# its capture over a route twice its length, with 180 ps to spare behind it, so the last round may
# clock such a capturing register later.
set eco_capture_delay 1
set eco_capture_delay_buffer BUFx2_ASAP7_75t_R
# eg1_ready reached port 1's slice valid register through six hold buffers that FF needs and missed
# setup at SS by 8.7 ps, with the register 12 ps before the mean clock arrival (run 14f). Port
# registers may be clocked later too while they stay within 25 ps of the mean, 9 ps inside the
# specification's port skew.
set eco_capture_delay_port_window 25.0
set eco_clock_target_report port_clock_leaves.rpt
# eg0_ready reached port 0's bit-group gates through three hold buffers that its skid and valid
# registers need, and missed setup there by up to 18 ps with 48 ps of hold to spare (run 13b).
set eco_hold_bypass 1
# eg1_ready still missed setup by 11.7 ps into port 1's skid register with 7.9 ps of hold at FF:
# its six RVT hold buffers took 11 ps each at FF and 28 ps at SS. As LVT cells they gave 31 ps at SS
# for 7 ps at FF (run 14f).
set eco_hold_flavor L
set eco_hold_flavor_keep 3.0
set eco_last_margin 5.0

# final
# Each Vt has its own implant, so each gets fillers of its own.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
