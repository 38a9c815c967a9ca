rfc_lane run 05: the lane to GDS and its views
=============================================

With the fixes of runs 01 to 04 the lane ran (runs 05 and 06 in the table of runs) from the trial synthesis to GDS and
the views for the top. Synthesis gave 37,084 instances with 8,264 registers (8,500
after the scan swap), 5,870 um2 of cells and 12,462 um2 of macros, and the
floorplan made a core of 188.838 um by 154.170 um (die 189.27 um by 154.71 um).
Two scan chains of 4,250 flops each run from ``scan_in`` to ``scan_out`` on the
south edge, and ``scan_en`` reaches every scan flop and clock gate through a buffer
tree.

============= ========= ========= ========= ========== ======= ======== ======
Stage         WNS SS    TNS SS    hold FF   overflow   DRC     cells    SLVT
============= ========= ========= ========= ========== ======= ======== ======
place         +23.4     0         -6.1                         41,140   10.1%
cts           +14.2     0         +10.0                        44,420   14.8%
grt           +19.6     0         +10.2     24                 45,806   14.6%
route                                       24         0       45,806
final         +21.0     0         +9.4                 0       45,806   14.6%
============= ========= ========= ========= ========== ======= ======== ======

Times are in ps at SS with the constraints' 5% derates and uncertainty, and hold at
FF; final times use extracted wires. Cell area ended at 7,327 um2, a utilization of
68.0% of the core. The sign-off command's slack and electrical checks, run on the
final DEF, passed in both modes and every corner::

    figures: period_ns=0.68 setup_slack_ns=0.03128 hold_slack_ns=0.009714

Paths through the SRAMs rest on their typical-only views and are estimates.

The global route still ends with 24 gcell edges one track over their adjusted
capacity, on M6 where the staging channels cross the macros beside their pin
edges, and on M2 and M4 in the band between the queue and the staging row, which
carries the reads of all three pairs towards the line assembly. The router reports
free tracks at all of them and the detailed route is clean, but the global route is
not yet free of overflow. Adjustments of 0.45, 0.35, 0.25, 0.15 and 0.15 on M2 to
M6 in place of the platform's 0.25 gave 28 edges, and a fresh full global route of
the same placement gave 45 to 68, so the count moves by tens with small changes of
the router's model; the platform's 0.25 stays. A soft blockage that held the cells of
the band above the queue to half its area, to free M2 there, made it worse (63 edges,
placed WNS -29.1 ps) and was dropped, and a placement density of 0.55 in place of 0.62
left 29 edges and missed setup by 3.8 ps after the global route. A taller lane would widen that band,
but the width cannot shrink much below 176 um without closing the gaps between the
staging pairs, and the top's floorplan follows the present outline.
The views were written one corner a session without the
constraints' driving cells. Not run here: the whole sign-off (DRC, LVS, IR and the
function checks) and the equivalence check of the routed netlist.
