rfc_top run 02: global routing, port 1 merge back in the spine
==============================================================

From this run on the lanes had timing views written from the lane's clock tree
stage (clock tree path 300 to 355 ps at SS), so lane ports are timed, and the clock
tree and global routing stages ran. The lane views are estimates: placement
parasitics, no routing.

The layout of run 01 (port 1's line buffers in the south band, the channel between
lane rows 0 and 1 left with rows) did not route. Global routing overflowed on 9% of
the die, worst in that channel::

    [INFO GRT-9011] Tightest area (272.5, 212.0) (274.7, 214.3) um: 776% of what
    detailed routing can fill; 9.2% of the die is above 100%.

The placer had packed it with repeaters for the 2,128 line bits that now ran from
the capture registers at the spine down to the line buffers. Blocking that channel
(B) moved the crowd to the mouths of the channels between lanes. Spreading each
lane's line buffers over its own quarter of the band below lanes 0 and 1, with the
merge in a strip at the pins (C), traded the vertical crowd for a horizontal one,
since every output bit gathers one bit of each lane. Closing the lane channels below
M7 (D) kept the buses on M7 over the lanes but not out of the band.

Only fewer wires helped. With port 1's merge back in the spine as the plan has it
(E), only 536 merged bits cross to the output registers at the pins, and the top
routed with 85 overflowing edges. Its cost is the one found in run 01: the merge and
the 400 um down do not fit one cycle (``entry_select`` to ``eg_data``, -615 ps after
global routing). That path needs a register stage after the merge in the spine,
which is a change of the RTL.

E also showed the top's registers far from the lanes they serve, as the lane budgets
do not allow (``u_ingress.lane_data`` to lane ``in_data``, -460 ps). F gives each lane
a 10 um strip along its pin edge that holds the top registers of its own ports (806
a lane: ingress, broadcast, report capture, line capture, credit, status and reset).
That took the worst slack after global routing from -942 to -670 ps and TNS from
-538 to -232 ns, at 638 overflowing edges, worst at the mouth of the channel between
lanes 1 and 2 (130%). A further strip for the ingress input registers along the west
edge (G) gave -571 ps but 3,221 overflowing edges in the west band, and was dropped.

=========================== ========= ========= ========= ========= ========= =========
Figure                      A         B         C         D         E         F
=========================== ========= ========= ========= ========= ========= =========
Port 1 line buffers         south     south     south,    south,    spine     spine
                                                by lane   by lane
Channel between lane rows   rows      blocked   blocked   blocked   blocked   blocked
Lane channels below M7      open      open      open      closed    closed    closed
Lane port strips            no        no        no        no        no        yes
Placed WNS (ps)             -373      -780      -692      -841      -658      -763
Placed TNS (ns)             -7.2      -70.9     -59.1     -72.9     -162.5    -201.0
Clock tree WNS (ps)         -511      -756      -821      -715      -803      -871
Clock tree TNS (ns)         -51.0     -317.9    -187.6    -128.7    -312.6    -337.5
Global route                failed    failed    failed    failed    85 edges  638 edges
Worst gcell                 776%      150%      1484%     361%      113%      130%
Routed WNS (ps)             -         -         -         -         -942      -670
Routed TNS (ns)             -         -         -         -         -538      -232
=========================== ========= ========= ========= ========= ========= =========

F is the floorplan now committed. After its global routing the failing groups are,
by count::

    982  -404 ps  in_data -> u_ingress.port_data
    527  -288 ps  u_egress_high.entry_select -> u_egress_high.eg_data
    419  -131 ps  u_egress_low.capture_line -> u_egress_low line buffers
    180  -320 ps  u_config_broadcast.source_data -> middle_data
    124  -498 ps  u_split_engine.middle_report -> ready_report

The clock tree is part of every one of them. The tree builder balances the lane pins
against their 300 to 355 ps of internal tree, and the top's registers come out at
950 to 1,000 ps at SS (the AXI4-Lite registers within that range too), so the 5%
derates of the sign-off constraints split launch and capture by about 90 ps and the
ports, which count from the mean arrival, lose it. In E the lane clocks themselves were
balanced within 55 ps (flow/rfc_top/post_cts.tcl, lane_clocks.rpt).

Not done: detailed routing, hold at the final views, IR drop, scan (the top's flops
are not yet in the chains).
