# Power grid of rfc_top
#
# The bands have the kit's usual rails (M1, M2) and straps (M5, M6). M7 straps cross the whole die
# and join the bands' M6 straps and every lane's M6 supply pins. M8 and M9 carry power from the
# bumps. The straps stop at the lanes on M1 to M6 and at the notch on every layer.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band and die straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand every 2.7 um, as in the lane: at 5.4 um the rows beside a lane's edge ended
# up to 4.3 um past their last pair, and cells there drew their current along that much M1 and M2
# rail (sign-off of runs 09f and 09i: 1.82% VDD and 1.90% VSS at the west band's edge beside lane 0;
# the grid study on run 09b's placement: 13.4 mV at 5.4 um, 7.9 mV at 2.7 um).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
# M8 carries the supply sideways from the bump columns, 100 um apart for each net. At a pitch of
# 10.8 um the west band, 50 to 75 um from the nearest VSS column, dropped 14 mV on VSS (2.0%).
# No signal uses M8, so the straps are 1.68 um wide: straps of 1 um and wider need 1 um between
# them, and at 2.0 um (0.7 um apart) the router's checker marked every pair (run 09a).
add_pdn_stripe -grid top -layer M8 -width 1.68 -pitch 5.4 -offset 2.0
# M9 carries each bump's current along its column. The kit's deck allows M9 at most 2.0 um wide
# (M9.W.5; the technology LEF and the router's checker have no such limit, and the 6 um straps of
# run 09m broke it 85 times), so each net has three straps of 2.0 um every 20 um, 1.333 um apart,
# centred at x = 5 + 20 i for VDD and 15 + 20 i for VSS. The bump grid of the IR analysis (VDD at
# x = 25 + 100 i, VSS at 75 + 100 i) then puts all three straps of a net under each 16 um pad. The
# grid study (scripts/grid_study.tcl) on run 09b's placement with run 09m's cell powers read 6.59 mV
# of drop on VDD, against 6.81 mV with one 6 um strap, 7.11 mV with two 2.0 um straps and 8.53 mV
# with one. A second stripe pattern on a layer was left out of the grid, so the three straps of a
# net are one pattern of six nets.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.333 -pitch 20.0 -offset 1.667 \
  -nets {VDD VDD VDD VSS VSS VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts of the default via arrays stand closer than the V6 and V8 spacing rules allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# The band straps stop 0.5 um short of a lane. At 1.0 um they ended before the last rail of the
# row beside the lane's edge, which was then fed only from the channels, and the cells on it read
# up to 84 mV of drop in the grid study on run 09a's placement.
define_pdn_grid -name lanes -macro -cells rfc_lane -voltage_domains CORE -halo 0.5
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

