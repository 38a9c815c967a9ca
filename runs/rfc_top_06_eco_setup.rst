rfc_top run 06: setup repair on extracted wires, port clock leaves and the M8 straps
===================================================================================

Runs l to n start from the routed top of run k (d7bffb9), whose sign-off run missed setup by
290.5 ps at SS on 847 ends (-27.3 ns) and its static drop by 0.8 points. Each was built from
synthesis on the hardened lane views, which the flow rebuilt bit for bit in each run, and judged
with the sign-off command's ``--only`` checks in an output folder of their own.

Causes and fixes
----------------

*Broadcast hop (l, m).* The broadcast's middle registers stood beside the lanes' strips, so the
source's hop ran up to 885 um in one cycle (-290.5 ps). A third register per lane (RTL at 384dbd5)
was placed beside the lane as well in run l (``near_data`` 650 to 900 um from the source,
-116 ps at SS). Run m puts the source in the split engine's region and each lane's first register
in a region halfway along the path to that lane's strip (-49 ps, 5 ends).

*Setup on extracted wires (l to n).* Setup was last repaired on estimated wires at the tree stage.
The ECO stage now sizes cells on the extracted wires, mends slew after it (run l's sizing left four
pins over the slew limit, 0.424 ns against 0.32), repairs hold, and does both once more. On run k's
routed database, sizing alone took the flow's figure from -270.6 to -181.5 ps. On run l's, a repair
that also buffered was taken back in full by the tool each time, because it broke hold on a few ends
that its own hold step could not mend; the sizing-only rounds of run m kept a step of 10,935 cells.

*Ingress inputs (l).* In run l 1,024 input ends failed at SS (-91.8 ps, -64.1 ns). The ingress strip's
registers sat 32 ps after the mean clock arrival at both SS and FF, so each input took hold buffers
at FF for that lateness that cost twice as much at SS. In run m the strip sat at the mean (+0.7 ps)
without any change to it, and 132 input ends were left (-36.2 ps).

*Port register skew (m, n).* Sign-off's clocks check failed on run m: the egress slices' registers
stood 28 ps before the mean on average and up to 59 ps at FF, over the 34 ps bound on 1,018 of 2,109
port registers. The placement estimates of the tree stage do not show this. The top's ECO hook now
times each port register leaf on the extracted wires, drives a late one from one level up and puts
a buffer in front of an early one's registers, and keeps each change only if it moves the leaf
nearer the mean. In run n it delayed 80 of 148 leaves, most slice leaves from about 707 to 733 ps
against a mean of 765 ps (flow timing at SS).

*Static drop (k, m).* With one source point a bump, the drop on run k's layout was 2.55% (VDD) and
2.45% (VSS). Fed along the 16 um of strap under each bump's pad, as the specification now states,
it was 1.754% and 2.016%, worst in the west band, 50 to 75 um from the nearest VSS bump column,
where M8 carries the current sideways. M8 straps at 5.4 um in place of 10.8 um took run m to 1.51%
and 1.63%.

Runs
----

Flow figures are the final stage's own timing on extracted wires; sign-off figures are setup at SS
in the functional mode.

===== ============================================ ============ ============= ============= ========
Run   Change                                       Flow WNS,    Sign-off WNS  Sign-off      Cells
                                                   TNS          at SS         ends, TNS
===== ============================================ ============ ============= ============= ========
k     reference (d7bffb9)                          -270.6 ps,   -290.5 ps     847, -27.3 ns 173,062
                                                   -22.9 ns
l     third broadcast register, egress idle        -93.3 ps,    -115.9 ps     1,434,        179,344
      register, ECO setup repair                   -49.3 ns                   -77.2 ns
m     M8 at 5.4 um, broadcast regions, ECO         -79.5 ps,    -104.9 ps     386, -6.6 ns  181,814
      sizing with slew repair, two rounds          -3.8 ns
      (64be6ec)
n     port register clock leaves (1292128)         -65.6 ps,    -100.5 ps     458, -5.5 ns  182,083
                                                   -3.7 ns
o     region boxes snapped to sites (not kept)     -844.6 ps,   not run       not run       190,841
                                                   -599.6 ns
p     run n with lane 4's box cut (4a76b75)        -65.6 ps,    -100.5 ps     458, -5.5 ns  182,083
                                                   -3.7 ns
===== ============================================ ============ ============= ============= ========

Hold was met in sign-off at every corner in runs l, m, n and p (+3.5 ps in run p), and run p
passed sign-off's placement and electrical checks (runs/signoff_rfc_top.rst). The flow's own figure for run n reads
-6.2 ps at FF. Run m's global route had 1,710 overflowing edges against 701 in run l, and its
detailed route, like those of l and n, ended with no router violation.

Sign-off's remaining setup misses on runs n and p lie mostly on port 1's hop from the merge's output
registers in the spine to its slice at the south pins, 400 um down over lanes 4 and 0 or 5 and 1,
then on some input ports, the merges' read multiplexers and one path from lane 3's reset copy to the
split engine's middle stage (-100.5 ps, one end).

*Region boxes (n to p).* The whole sign-off run on run n was stopped after 16 minutes, when its
placement check failed on 14 cells: registers of lane 6's first broadcast stage and hold buffers of
its group, all where the boxes of lanes 4 and 6 overlap in the west band, since each box counts as a
fence for the other group's cells. Lock, size, bench, structure, design, coverage, crossings,
equivalence, RTL, grid and gate-level simulation had passed by then. Run o snapped every box to
whole sites and made the west band's boxes 10 um tall. That changed the placement, and run o's ECO
routed 50,309 nets again from 14,229 markers down to none, with a final setup of -845 ps (TNS
-600 ns). It was not diagnosed and not kept. Run p instead cuts lane 4's box where lane 6's begins,
in the top's ECO hook: the members of the two groups lie apart (lane 4's below 388.53 um, lane 6's
from 388.80 um). Run p rebuilt run n's ECO with that cut and gave the same netlist and flow figures.

Not kept
--------

* Two variants of the ECO on run l's routed database: sizing only, and sizing twice with hold
  repair between. Both ended within 18 ps and 1.4 ns of run l's figure (the repair's own
  estimate), and the tool took back its large step in each.
* On run k's database, sizing alone left one router short on M6 where a rerouted net reached a cell
  1.9 um from lane 0's edge. Routing every wire within 3 um and then 10 um of the marker again did not
  remove it. The ECO keeps those two rounds, and runs l to n ended with no marker.
