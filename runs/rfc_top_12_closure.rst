Top run 12: closure across both levels
======================================

Both levels were closed again on a new lane and a rebudget of its ports, and timed flat across
the hierarchy. The lane lost the stagger of first lines after a commit (the throughput work) and
the top gained a pick register in the split engine. Top run 12b is the layout of the whole sign-off
run (fe870ce, lane run 11b). Slacks are in ps at SS for setup and at FF for hold.

Flat timing and its reference
-----------------------------

Flat timing read the ingress inputs at -28.7 ps on run 09n, where the top's sign-off read +2.0.
The constraints count the port budgets from the register nearest the mean clock arrival, and the
flat session took that mean over every register, the lanes' included. The lanes' registers sit
deeper in the tree, below each lane's own insertion delay, so the reference moved late and the
inputs lost the difference.
scripts/flat_timing.tcl now names the reference itself, among the top's own registers as the
sign-off does with the lanes as macros, and picks the sign-off's register at SS
(``u_egress_low.g_lane[0].g_entry[0].stored[501]``, mean 666.0 ps over 33,133 registers).

With the sign-off command's parasitics of run 09n, each path of the sign-off's setup and hold
reports was timed again in the flat session from the same startpoint to the same endpoint
(FLAT_SIGNOFF_TIMING, written to ``*.signoff.csv``):

========== ===== ========= =================================== ============ =================
Mode       Corn. Paths     Worst sign-off path                 Sign-off     Largest change
========== ===== ========= =================================== ============ =================
func       SS    30        setup into ``port_data[727]``       +2.0         0.05
func       FF    30        hold into ``skid_valid`` (slice 1)  +10.3        0.05
shift      SS    28 (+2)   hold into ``eg_data[90]`` (slice 1) +21.3        0.00
shift      FF    28 (+2)   hold into ``ready_report[332]``     +8.3         0.00
========== ===== ========= =================================== ============ =================

The two paths in brackets end at a lane's scan input, which the sign-off times on the lane's
model and the flat session inside the lane, so they are listed without a flat figure.

Extraction
----------

The final stage reported the routed top on the router's own extraction, -3.2 ps against the
sign-off's +2.0 on run 09n. It now writes the layout only, and extract.tcl makes 6_final.spef
from 6_final.def with OpenROAD's extractor and the kit's via resistance, as the ECO rounds did
already. On run 09n's DEF that file equals the sign-off's SS parasitics byte for byte below the
date line, so the final report, the views and flat timing read the sign-off's wires.

Wire values at placement
------------------------

Run 09q estimated signal wires on M6 and M7 at placement (set_wire_rc -signal -layers), since
the routed top's nets over 150 um run 55% on M7 and 19% on M6. Placement then read +47.5 ps with
14,400 fewer repeaters, global route -194.4 ps before its repair and the extracted routed layout
-477.8 ps: the long nets were buffered for wires faster than the ones they got. The kit's average
stays. The comparison that misled was placement against sign-off after three ECO rounds. Against
the extracted layout before the ECO, on the same flow, run 12b reads -238.1 ps placed and -229.3
ps routed (1.3% of the period), and run 09n -147.4 and -127.4 (2.9%).

Hold repair
-----------

The tree and global-route stages repaired hold on estimated wires, and run 09n ended with 28,574
hold buffers. With estimate_hold_repair at 0 only the ECO repairs hold, on extracted wires and
the built tree. In run 12a it found 3,339 ends short at FF and put in 16,422 buffers in its first
round. Run 12e, the same inputs with the estimate repairs back, ended its third ECO round at
-102.3 ps (TNS -19.5 ns) with 131,634 cells, against -94.2 ps (TNS -14.4 ns) and 119,417 cells
for run 12a, so the setting stays.

Cells of the final netlists by name class (taps and fill left out):

============================================ ========== ==========
Class                                        Run 09n    Run 12b
============================================ ========== ==========
synthesis and scan                           62,789     62,691
repair (rebuffer, load_slew, remap)          33,750     29,227
hold buffers                                 28,574     14,379
clock buffers                                2,356      2,560
port buffers                                 2,231      2,244
total                                        129,700    111,101
FF hold in the final report                  +8.6       +4.9
============================================ ========== ==========

Rebudget and the lane
---------------------

The lane's port budgets were derived from the worst of their eight contexts (runs/lane_rebudget.rst,
from the budget report before it, runs/budget_report_before.rst). The outputs now get 345 ps
outside and 60 or 65 ps of hold, which cost lane run 11a -15.9 ps: hold repair on estimated wires
put up to four buffers on each ``ln_data`` output. The lane's ECO now repairs setup and hold on
extracted wires and takes out hold buffers on paths that miss setup (89), and lane run 11b reads
+4.9 ps in its final report.

Split engine and port 1's hop
-----------------------------

Run 12a (the new lane views, before the pick register) placed at -281.1 ps, with the split
engine's grant to ``pick_version`` worst, and ended at -77.7 ps (TNS -14.1 ns) with port 1's hop,
that path, the ingress and broadcast hops to lane 3 and port 0's merge below -60 ps. The grant
path gathers a report from eight lane report stages and reads the 128-entry version table in one
cycle, and no sizing reaches it, so the engine registers the granted report first (fe870ce). Run
12b placed at -238.1 ps and ended at +5.1 ps with hold +4.9 ps.

Port 1's hop still closes in the ECO. Its worst bit in run 12a took 551 ps from the clock pin to the slice through 18 stages, which
stood alternately in the spine's lowest rows and in the channel between the lane rows, so the wire
crossed lane 4 up to five times. A placement hook that moved a channel stage up to the spine
wherever its chain returned there (run 12c, not kept) moved 6 stages and took placement to -127.0
ps, but the run ended at -9.4 ps, worse than run 12b. The hop's chains are listed as open.

Runs
----

===== ========= ========== ========== =============== ========== =========== ========
Run   Commit    Placed     ECO before Final setup     Final hold Cells       Kept
===== ========= ========== ========== =============== ========== =========== ========
09q   282130e+  +47.5      -477.8     (stopped)                  88,694      no
09p   282130e+  -147.4     -119.8     -16.3           +5.0       111,709     no
12a   eee5d31   -281.1     -191.2     -77.7           +0.5       119,432     no
12e   fbbfa74+  -281.1     -210.5     -102.3 (eco3)   -0.6       131,634     no
12b   fe870ce   -238.1     -229.3     +5.1            +4.9       111,082     yes
12c   fe870ce+  -127.0     -140.8     -9.4            +5.0       112,650     no
===== ========= ========== ========== =============== ========== =========== ========

Runs 09q and 09p used run 09n's lane views; the others use lane run 11b's. A + marks a run with an
uncommitted change: 09q the wire values above, 09p the hold setting before its commit, 12e the
estimate repairs back on, 12c the placement hook.
