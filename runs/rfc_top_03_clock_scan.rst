rfc_top run 03: power grid, clock tree, lane clocks and scan
==========================================================

All figures are at SS and rest on lane views written from the lane's clock tree stage
(clock tree path 300 to 355 ps), so they are estimates.

Power grid. check_power_grid failed on VDD: the rows in the plain channels were blocked
for placement but kept their rails and end caps, and the channels' closure below M7
cut the rails off from the grid (1,430 parts cut off). The channels now have no rows,
and the closure stops a row short of each end. Both nets pass, and every lane has
about 900 vias of each net over it.

Clock tree. The top's registers came out at 950 to 1,000 ps, balanced within 30 ps
for most of them. Each level of the tree was padded to the slowest branch, which runs
from the clock pin in the middle of the west edge to the far end of the south band.
Trials of the tree alone on one placement gave the median register latency:

================================== ========== ===============
Tree                               clk pin y  median (ps)
================================== ========== ===============
BUFx4 to x12f, skew bound 40 ps    260        996
BUFx8 to x24, skew bound 60 ps     260        949
same, with clock gates cloned      260        1,043
BUFx8 to x24, skew bound 60 ps     130        892
BUFx8 to x24, skew bound 150 ps    130        813
BUFx8 to x24, skew bound 150 ps    216        850
BUFx8 to x24, skew bound 150 ps    80         789
BUFx8 to x24, skew bound 100 ps    108        799
================================== ========== ===============

clk now enters between the ingress of lanes 1 and 2 (y = 108 um) and the tree uses
BUFx8 to BUFx24 under a 100 ps bound. In the flow, after hold repair, the median went
from about 970 to 892 ps (5% of registers below 878, 5% above 922).

Lane clocks. The tree builder already balances a lane pin by its view's insertion
delay, but only roughly. ``flow/rfc_top/post_cts_tree.tcl`` aims each lane pin at the
mean clock arrival of the lane's own port registers less 340 ps (the mean of the
view's clock tree paths at 40 ps slew). In one run the lanes were 28 to 44 ps late and
were hung from tree nets further up; after it they stood within -13 to +21 ps of
their aims. In the last run five lanes were 17 to 29 ps early and took one BUFx2 each,
which left them 7 to 20 ps late, and the other three were within 4 ps.

Scan. The 30,786 top flops now follow the lanes in the 16 chains. The first run with
scan was far worse (placed WNS -1,826 ps, TNS -1,062 ns, global routing over 100% on
8.1% of the die): the scan swap makes new flops, which lost their placement regions,
so the chains were ordered from a placement without regions and then pulled apart.
With the group kept through the swap (a change of the generic scan swap, tried in a
copy of the flow; the hook ``post_global_place.tcl`` refills the regions only after
the stitching), the same floorplan gave:

================================ ================ ================
Figure                           regions lost     regions kept
================================ ================ ================
Placed WNS / TNS                 -1,826 / -1,062  -829 / -315 ns
Clock tree WNS / TNS             -1,320 / -1,277  -781 / -452 ns
Global route                     failed, 8.1%     4,493 edges
Routed WNS / TNS                 -                -744 / -425 ns
SLVT after global route          -                18.3%
Cells after global route         -                134,171
================================ ================ ================

Ingress input registers. The input registers, left free, were placed up to 500 um
from their pins (in_data to port_data, 689 endpoints at -874 ps after the tree). They
now stay in a 12 um strip along the west edge: 42 endpoints at -238 ps after global
routing, where the rest is the tree's latency under the 5% derates.

Largest failing groups after global routing, by count::

    532  -666 ps  u_egress_high.entry_select -> u_egress_high.eg_data
    532  -618 ps  u_egress_high.entry_select -> u_egress_high.skid_data
    407  -152 ps  u_egress_low.eg_data -> eg0_data
    213  -182 ps  u_egress_high.eg_data -> eg1_data
    183  -346 ps  u_config_broadcast.source_data -> middle_data
    109  -423 ps  u_ingress.port_data -> u_ingress.middle_data

The first two need the register stage after port 1's merge (run 02). The hold figure
of the flow, -4,000 ps, is scan_en into the AXI4-Lite registers, whose multicycle
hold counts in the wrong clock's cycles.

IR drop was estimated, not signed off: with 0.2 W a lane, the top's cells at 10%
activity and one source point a bump, the committed grid gave 10.4% on VDD and 11.4%
on VSS at TT, against the top's share of 1.75%.

Not done: detailed routing, views, sign-off timing, IR at sign-off.
