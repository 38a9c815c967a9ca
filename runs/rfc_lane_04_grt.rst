rfc_lane run 04: Vt mix after repair on routed wires
====================================================

The specification allows SLVT on at most 28% of the cells. After the global route
the lane missed its setup by 20 ps at 32 ends, and the repair first resized every
cell for slack and area together::

    [INFO RSZ-0051] Resized 10222 instances: 2207 up, 0 up match, 117 down, 7898 VT
    stage 5_1_grt: setup WNS 21.1 ... SLVT 30.8%

Most of the 7,898 threshold swaps went to SLVT, 6,150 of them full adders of the
multiply-shift units, and the routed lane held 30.7% SLVT cells. A power recovery
pass after it changed nothing. The repair on routed wires now mends the failing
ends a few cells at a time, which met the same 32 ends.

A netlist without the full-adder cell was also tried, to take the slow FAx1 chains
out of the hash: it met the clock after placement as well (+22.8 ps) but grew the
lane by 43% in cells and 32% in cell area (5,593 to 7,397 um2 in synthesis), so it
was dropped.

=============================== ============= =============
Figure (stage 5_1_grt)          all sizes     few cells
=============================== ============= =============
Setup WNS, SS (ps)              +21.1         +19.6
Hold WNS, FF (ps)               +10.2         +10.2
SLVT share of cells             30.8%         14.6%
Cell area (um2)                 7,412         7,327
=============================== ============= =============

The share counts placed cells without fill, decap and taps.
