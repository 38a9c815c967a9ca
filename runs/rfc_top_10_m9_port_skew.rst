Top runs 09n and 09o: M9 width, late port leaves and launch clock sizing
=======================================================================

Runs 09n and 09o follow the whole sign-off run on run 09m
(``runs/rfc_top_09_grid_reset_eco.rst``), which failed on the kit deck's M9 width limit
(85 markers), on port skew at SS (35.0 ps against 34 on 18 port registers) and missed setup by
8.0 ps on 5 ends. Both were built in scratch build folders at 7 and 8 threads from the commits
named; the flow writes the same files at any thread count (runs 09l and 09m).

M9 straps
---------

The deck allows M9 at most 2.0 um wide (M9.W.5); neither the technology LEF nor the router's
checker states it. The grid study (``scripts/grid_study.tcl``, OpenROAD's analysis) on run 09b's
placement with the cell powers of run 09m's sign-off run (989.3 mW matched by name, 33.2 mW of
renamed or new cells left out) read, for VDD:

============================================================ ===========
M9 straps                                                    VDD drop
============================================================ ===========
one 6 um strap a net every 20 um (run 09m's grid)            6.81 mV
one 2.0 um strap a net every 20 um                           8.53 mV
two 2.0 um straps a net, 3 um apart                          7.11 mV
three 2.0 um straps a net, 1.2 um apart                      6.62 mV
three 2.0 um straps a net, 1.333 um apart (committed)        6.59 mV
============================================================ ===========

With several straps a net the bump's source points stand on each strap under its 16 um pad
(``signoff/rfc_top_bumps.py``). A second ``add_pdn_stripe`` on M9 in the same grid was left out
of the grid without a message (two and three calls each kept only one pattern), so the committed
grid gives the three straps of each net as one pattern of six nets (66eafa4).

Late port leaves
----------------

The ECO's clock hook (``flow/rfc_top/pre_eco.tcl``) now makes the slowest stage above a port
leaf that comes more than 20 ps after the mean one size larger: the leaf's own buffer, its gate or
the buffer that feeds the gate, kept only where the port leaves below it come nearer the mean
(318e6ce). On run 09m's routed stage, timed by hand, it made 39 stages larger (BUFx8 to BUFx12f;
no gate was the slowest stage), and the worst port leaf came 23.9 ps from the mean at the worse
of SS and FF, against 34.4 ps before. The same changes came out in run 09n's ECO.

Run 09n
-------

Run 09n rebuilt the top from the floorplan with the narrow M9 straps and the hook. Its stages
on the router's own extraction:

=================== ============ ============ ============== =============
Stage               setup WNS    setup TNS    hold WNS FF    cells
=================== ============ ============ ============== =============
placement           -147.4 ps    -6,431.6     6.0 ps         97,062
clock tree          -236.0 ps    -17,277.8    4.2 ps         109,843
global route        -224.1 ps    -81,927.2    0.9 ps         129,893
ECO round 1 input   -127.4 ps    -22,993.2    3.3 ps         129,893
ECO round 2 input   -16.8 ps     -169.0       8.2 ps         129,659
ECO round 3 input   -2.2 ps      -2.5         8.3 ps         129,673
final report        -3.2 ps      -16.5        8.6 ps         129,681
=================== ============ ============ ============== =============

Global routing left 767 overflowing edges before detailed routing (run 09m: 672); the router's
checker found no violation. OpenROAD's extraction of the final DEF, timed as sign-off times it
(the scratch proxy of earlier runs), read -2.2 ps at SS on two ends, the split engine's grant
from lane 2's report stage (-2.19 ps) and port 1's hop from the merge (-0.35 ps), with hold at
FF +8.3 ps. The router's final report reads other ends (ingress inputs, -0.6 to -2.6 ps) on its
own extraction, as in runs 09l and 09m.

The grant path's launching register, ``u_split_engine.middle_valid[2]``, stands beside lane 2's
strip and was clocked 136 ps after the grant registers at SS in run 09m's sign-off parasitics; its
leaf buffer (BUFx8, 23 registers) took 53 ps from a 76 ps input slew, and the registers on that
leaf had 78 ps of setup slack on their own inputs. The last ECO round now makes the leaf buffer
of such a launching register one size larger (332dbab) where the leaf's registers keep what the
end lacks and 5 ps, the worst setup slack gains and no hold check at FF comes to miss, and then
repairs hold again. In run 09n it sized two leaf buffers:

- ``clkbuf_leaf_466_clk`` (grant from ``middle_valid[2]``): worst setup -2.2 to -0.4 ps; the scan
  hop into ``middle_report[201]`` came to +4.6 ps of hold at FF, which the hold repair after it
  mended;
- ``clkbuf_leaf_1__038801_`` (port 1's hop from ``u_egress_high.eg_data[112]``): -0.4 to +1.8 ps.

OpenROAD's extraction of the final DEF then read +1.75 ps at SS with no failing end, and hold at
FF +8.25 ps and at SS +21.3 ps. Extending the sizing to ends within the 10 ps setup margin found
no further change that kept hold and gained, and the flow wrote the same layout. Run 09n is the
layout of the whole sign-off run below.

Run 09o: report middle stages in halfway regions (not kept)
-----------------------------------------------------------

Run 09o repeated run 09n's first version with the middle stage of each lane's crossing report
(``middle_valid``, ``middle_report``) in the broadcast's halfway regions, the patch of run 09g.
Placement read -113.6 ps (run 09n: -147.4 ps), but the clock tree and global routing then
shifted: the ECO's first round started at -256.0 ps, and the final report read -89.1 ps
(TNS -9.3 ns), with port 1's skid flag into its entry selects and the ingress middle stages
missing. As in run 09g, a small change of the regions moved far paths; the patch stays
uncommitted.

Whole run on run 09n
--------------------

``signoff run signoff/rfc_top.toml -j 12 --record`` on run 09n gave ``SIGNOFF PASS rfc_top``
(``runs/signoff_rfc_top.rst``): setup at SS +2.0 ps, hold +8.3 ps (FF, shift), port skew
24.7 ps at SS against 34, static drop 1.25% on VDD and 1.15% on VSS, no DRC marker in the deck's
judged rules on the 1,032 windows that it ran.

Placed long paths of run 09n
----------------------------

The placement stage of run 09n reads setup WNS -147.4 ps at SS on its estimates, with ideal
clocks and the kit's average signal resistance on every wire (about 2.6 times that of M7, which
carries the top's long wires). Its ends below -34 ps, timed again on ``3_place.odb`` with the
same estimates, fall into these groups (worst slack, ends); every one of them meets setup in the
whole sign-off run on the routed layout, so none has an RTL change under way:

========= ===== ==========================================================================
Slack     Ends  From and to
========= ===== ==========================================================================
-147.4    2     split engine: ``grant`` to ``pick_version`` (version read across the engine)
-139.8    7     split engine: ``capture_report`` (lane strips) to ``middle_report``
-110.6    1     lane status: ``idle_middle`` to ``all_idle``
-78.7     10    split engine: ``middle_report`` to ``ready_report``
-71.1     1     core reset synchronizer to ``u_clock_reset.axil_enable``
-66.2     85    port 1's hop: ``u_egress_high.eg_data`` to the slice's ``eg_data``
-64.4     7     port 0's merge: ``capture_line`` to the line buffer entries
-62.7     11    port 0's merge: ``entry_select`` to ``eg_data``
-59.3     22    port 1's hop: ``u_egress_high.eg_data`` to the slice's ``skid_data``
-56.7     5     split engine: ``middle_valid`` to ``grant``
-56.7     1     core reset synchronizer to ``core_rst_n``
-49.5     1     core reset synchronizer to ``broadcast_rst_n``
-48.8     46    port 1's merge: ``grant`` to ``entry_select``
-44.3     18    port 1's merge: ``count`` to ``entry_select``
-39.1     1     ingress: ``port_valid`` to ``middle_valid``
-38.8     24    port 0's merge: ``capture_valid`` to ``entry_select``
-35.3     1     core reset synchronizer to ``engine_rst_n``
========= ===== ==========================================================================

The clock tree then adds skew that the placement estimate does not see (the grant's launching
register 136 ps after its capture in run 09m), and the ECO repairs on OpenROAD's extraction.
