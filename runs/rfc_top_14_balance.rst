Top run 14: the egress merge's new pop order laid out
=====================================================

The egress merges now pop from the lane whose line queue holds the most lines, so each lane
sends its queue count to the top (``ln_level``), and the ports split the lanes evenly at five to
seven lanes (the specification, Egress). Both levels were laid out again. Slacks are in ps, setup
at SS and hold at FF, from the flow's final report on the extraction that sign-off reads.

Lane
----

Lane run 14a (e8d82a9) adds the six ``ln_level`` pins between ``ln_credit`` and ``ln_valid`` and
their budget in the ``ln_*`` group. The flow's final report read -0.3 ps on ``ln_data[153]``
against its output budget and -2.8 ps of hold, while the whole sign-off run read setup +19.3 ps
and hold +10.3 ps (``runs/signoff_rfc_lane.rst``). Every later flow commit rebuilt its DEF
byte for byte (SHA-1 ``736eedae``).

The merge's pop path
--------------------

The first form of the fullest-first choice filtered the requests by level, then by the pass
limit, and then ran the two round-robin priority encoders, so port 0's pop path from a capture
valid to the entry selects placed at -102.6 ps. The order between every pair of lanes now comes
from registers alone (overdue first, then fuller, then round-robin), and a lane is popped when it
requests and no requesting lane goes before it: two gates after the requests. 400 workload key
streams gave identical figures with both forms.

Port 1's ready still reached the 128 entry-select flops in the spine after its 400 um hop from the
slice at the pins: six gates after the hop in run 14d against four in run 13d, and -71.6 ps. The
selects now follow the pick whether or not the output can take a line, and only the four grant
flops see the ready (1cfdce6). The path left the list of failing ends in runs 14e to 14h.

The clock tree
--------------

Run 14a ended at -29.4 ps with about 200 west ingress port registers missing. The tree builder
had left a 175 um branch between two of its cells near the root (100 ps of wire at SS and a
300 ps slew). Wire delay is the same at SS and FF while cell delay is not, so the registers behind
it stood 78 ps before the port budgets' reference register at SS and 115 ps after it at FF
(``in_data[176]``, midway arrivals). Hold at FF then took nine hold buffers on each ingress bit,
which setup at SS could not carry. A cell at least every 80 um rebuilt the whole tree (run 14b,
-91.8 ps, 22,000 more cells in the first ECO round). A cell every 150 um broke only the long
branches near the root, and the port clock leaves stayed within 24 to 26 ps of the mean at both
corners (runs 14d, 14f).

The ECO
-------

The fourth placement draw with these changes (run 14f) ended at -8.7 ps on the ready inputs of
both egress slices. Those paths need their hold buffers at FF and keep 6 to 8 ps of hold. Hold
repair takes RVT buffers, 11 ps at FF and 28 ps at SS each, while the clock tree's LVT cells grow
about 1.6 times. Tried on run 14g's routed layout, the same chain in LVT gave 31 ps of setup at SS
for 7 ps of hold at FF (SLVT: 48 ps for 11 ps). The last ECO round now swaps the hold buffers on a
failing end's path to LVT, one at a time, nearest the end first, while the end keeps 3 ps of hold
at FF (4b1bd60). Letting port registers take a capture clock delay within 25 ps of the mean
(cda6944) found none whose hold allowed it.

============ ====== ===================================================== ======== ========== ========
Run          Draw   Change                                                Final    TNS (ns)   Hold
============ ====== ===================================================== ======== ========== ========
14a          3      fullest-first merge, pop order from registers         -29.4    -5.97      -7.6
14b          3      a tree cell at least every 80 um                      -91.8    -9.05      +3.1
14c          4      as 14a                                                -92.8    -41.21     -5.6
14d          3      a tree cell at least every 150 um                     -71.6    -1.57      +3.2
14e          3      selects follow the pick (stopped after ECO round 1)   (-63.6)
14f          4      as 14e                                                -8.7     -0.02      +4.0
14g          4      port registers may take a clock delay                 -11.7    -0.02      +4.2
14h          4      LVT hold buffers on failing ends                      -0.2     -0.0004    +4.0
14i          4      the last round's steps below 5 ps of slack            -0.2     -0.0002    +4.0
14j          4      clock gates take the capture clock delay too          +7.9     0          +3.3
============ ====== ===================================================== ======== ========== ========

Runs 14f (6 threads) and 14g (8 threads) gave the same routed DEF, byte for byte, so the thread
count does not enter the layout up to the ECO.

Run 14h missed on a write pointer into the enable of one of port 0's entry gates (-0.2 ps),
launched 280 ps later in the tree than the gate, and on two ingress ends that had met before the
last round's routing and came out at -0.1 ps. The last round's clock delays, bypasses and LVT swaps
now work on the ends below 5 ps (run 14i, which moved the ingress ends), and a clock gate's enable
may take a capture clock delay like a register's D pin (run 14j: the gate's end went from -0.2 to
+25.0 ps, and twelve ingress port registers took one buffer each within 25 ps of the mean).

Run 14j is the layout of the flow from 2a62f84 on (top DEF SHA-1 ``d28acb67``, lane ``736eedae``).
Its final report read setup +7.9 ps, hold +3.3 ps at FF and 120,895 cells, 10,990 more than run
13d, most of them hold buffers that the first ECO round put in on this draw.

Two earlier runs of this round, with the first forms of the merge, were stopped in detailed routing
and in the ECO when the merge changed again, and are not in the table.

Not checked
-----------

Draws were tried only where a run's own figures pointed to the draw (the fourth gave the layout);
the third draw was not run again with the last ECO steps. The thread count was compared on one
draw only.
