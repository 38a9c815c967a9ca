rfc_top run 01: floorplan and placement, egress port 1 moved to the south band
===========================================================================

The top was synthesized from its RTL with the lane as a black box: 57,800 cells,
30,786 of them registers, 11,341 um2. The lane came in as an abstract written from
the lane's floorplan database, 188.838 um by 154.170 um with its 827 signal pins on
M5 along the south edge, and without a timing view, so the lane pins were untimed in
this run. The floorplan script made an L of 850.230 um by 594.810 um with the notch of
382.320 um by 326.970 um, lanes in three rows (R0, MX, R0), channels of 11.610 um and
11.880 um and a spine of 60.210 um. Figures are at SS after the placement stage, with
placement parasitics, and rest on that abstract, so they are estimates.

In the first layout, synthesis left both egress merges free and the placer put port
1's output registers beside its merge in the spine. All 531 failing endpoints of the
worst group were the outputs ``eg1_data``, which have 680 - 310 ps to cover 400 um
from the spine to the south pins. Putting those registers in a strip along the pins
only moved the miss inward::

    u_egress_high.entry_select[10]/QN   (194, 394) um        46.6 ps
    rebuffer8977/Y                      (353, 402) um       200.6 ps   select fan-out
    _082577_/Y                          (396, 401) um       352.5 ps   merge
    load_slew20904/Y                    (449,  59) um       804.5 ps   400 um down
    u_egress_high.eg_data[379]/D        (393,   7) um       858.9 ps   required 641.5 ps

One select register drives the 532 gates of its entry across the spine, the merge
follows, and then the line runs down past lanes 4, 5 and 1. No placement fits that in
one cycle. The plan's spine merge was therefore given up: port 1's line buffers,
merge and output registers now have a region in the south band below
lanes 0 and 1 (x 60 to 449 um, y 0 to 30 um), and only the capture registers stay at
the spine. Each line then crosses from its capture register to its line buffer in a
cycle with no logic, and the merge works beside its pins as port 0's does.

================================== ============= ============= =============
Figure                             merge and     output regs   merge and
                                   outputs free  at the pins   buffers south
================================== ============= ============= =============
Setup WNS at SS (ps)               -255.7        -217.3        -43.5
Setup TNS at SS (ps)               -77,900       -88,895       -156
Failing endpoints                  568           1,125         9
Cells after placement              70,181        74,045        77,766
Cell area (um2)                    12,465        13,172        13,161
================================== ============= ============= =============

The nine endpoints left were the ingress capture (``in_data`` to ``port_data``, -23 ps),
the lane status reduction (-43 ps), the split engine's pick (-19 ps), two egress
outputs (-22 ps, -16 ps) and ``eg1_ready`` into the port 1 grant logic (-8 ps).

Not checked in this run: paths to and from the lanes (no timing view), hold, the
clock tree, global routing, scan (the top's flops are not stitched yet).
