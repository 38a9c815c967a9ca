rfc_top run 08: sign-off's extraction in the ECO, chains by clock gate, gates by bit group
===========================================================================================

This session's machine started with an empty build folder. The flow rebuilt the lane and run s
from the committed files: the lane's GDS came out bit for bit (sha256 3597242…), its whole
sign-off run passed again (``SIGNOFF PASS rfc_lane: 28 passed``), and ``signoff run --only slack``
on the rebuilt top gave run s's figures exactly (-131.0 ps on 560 ends, -7.2 ns).

Extraction
----------

The flow's final report read run s at -77.2 ps and sign-off at -131.0 ps, on the same path. With
sign-off's own SPEF read into the router's timer, the same session gave -131.1 ps, so the whole
difference lies in the parasitics: the router's extraction read the long M7 segments of port 1's
hop about 25 ps faster each. Its other engine versions gave -77 to -80 ps as well. The ECO now
reads the routed stage's parasitics from OpenROAD's extractor, as sign-off runs it
(``flow/scripts/extract.tcl``, d139f38). Run t, run s's routed database with only that change:

=========== ============== ============== =================== ============
Run         Setup at SS    Ends, TNS      Setup at TT         Hold
=========== ============== ============== =================== ============
s           -131.0 ps      560, -7.2 ns   met                 +5.4 ps
t           -111.3 ps      1,539, -40.5   -9.3 ps (1 end)     +2.7 ps
=========== ============== ============== =================== ============

The hop came to -73 ps, but the ECO's hold repair inserted 13,013 buffers after its first setup
round, and setup then failed on 1,539 ends. The ECO of run s had done the same (13,523 buffers).

Hold: chains by clock gate
--------------------------

Of the 3,065 ends within 5 ps of the hold margin at FF before run s's ECO, 2,213 were scan hops
between line buffer entries (``SI`` pins of ``g_entry[].stored``): the chains were stitched by
location, the entries' bits stand together by bit, and every hop crossed from one entry's gated
subtree to another's. The chains now take the flops of one clock gate in a row, each gate's flops
in the same strip walk as before (1e0229d). Run u rebuilt the top from placement with that and the
ECO's new extraction: the global-route stage added 38,815 cells (run s: 42,808), the ECO's hold
repair 3,822 buffers (run s: 19,521), and the top came out at 151,411 cells (183,030).

Run v put the chains in gate order only after placement, so that the scan nets would not pull an
entry's flops together. The reordered hops were long, the placed setup read -472.8 ps, and the
final -80.0 ps with TNS -25.8 ns and 21% SLVT on the flow's own figures. It was not kept.

Clock gates by bit group
------------------------

On run u, the tree builder reported that ``clk`` reached a clock gate 320 ps before its last
register. Each merge and slice gated its 536-bit output and skid words, and each line buffer entry
its 532 bits, through one gate whose subtree spanned 390 um. The gates' enables then missed
(``eg1_ready`` into the slice's gate, the slice's skid flag into the merge's gate), and the merge's
gated and free registers stood up to 124 ps apart (``entry_select`` against ``eg_data``). The
RTL now gates these words in 16 groups of bits, each gate in its group's zone (9ae2d6a, 79e7e38):

* run x: the output and skid words in groups;
* run y: the line buffer entries too, and each egress port's valid and ready moved between data
  bits 267 and 268, so that ``eg_ready`` reaches both ends of the word alike;
* run z: the ingress mark multiplexer moved from the port register to the second stage, so the
  port register takes its pins straight. In run y, 704 input ports missed by up to 34.6 ps behind
  that multiplexer, which the commit data from the split engine pulled up to 200 um away from its
  register.

The bench passed all 15 runs after each change. Sign-off's slack check (``--only slack``):

=========== ============== =============== ========== ======== ============ =========
Run         Setup at SS    Ends, TNS       Hold       Cells    Overflow     Router
                                                                (global)    DRC
=========== ============== =============== ========== ======== ============ =========
s (before)  -131.0 ps      560, -7.22 ns   +5.4 ps    183,030  1,710        0
u           -76.0 ps       515, -6.39 ns   +6.0 ps    151,411  not kept     not kept
x           -106.7 ps      201, -4.05 ns   +4.8 ps    138,365  1,255        not kept
y           -69.6 ps       780, -12.48 ns  +5.5 ps    137,493  3,175        0
z           -51.0 ps       (below)         (below)    141,934  317          0
=========== ============== =============== ========== ======== ============ =========

Run z's worst groups at SS, from its sign-off slack check::

     1    -51.0 ps  u_clock_reset.u_core_sync.sync_out -> slice_low_rst_n
     1    -50.9 ps  u_clock_reset.u_core_sync.sync_out -> lane_side_rst_n[3]
     2    -26.3 ps  u_config_broadcast.source_address -> near_address
    13    -23.9 ps  u_ingress.middle_data -> lane_data
    18    -16.2 ps  u_egress_high.eg_data -> u_egress_high_slice.eg_data

The reset source stands in the west band, and lane 3's side copy 810 um from it: its data path
took 547 ps, and its clock came 106 ps after that copy's.

Reset source clock (runs z2 to z5)
----------------------------------

The ECO hook now gives the reset source's clock pin a buffer of its own, driven from a net further up
the tree (f533e7a). These runs rebuilt only the ECO and final stages of run z in a build folder of
their own, and were judged by the router's timer on parasitics from ``flow/scripts/extract.tcl``,
which runs OpenROAD's extractor as sign-off does (sign-off's own parasitics of run s gave -131.1 ps
in that timer, against sign-off's -131.0):

=========== ==================== ============ ============ ==========================
Run         Reset source moved   Setup at SS  TNS          Hold at FF
=========== ==================== ============ ============ ==========================
z           not moved            -51.0 ps     -0.64 ns     +4.8 ps (sign-off)
z2, z5      28.5 ps earlier      -35.0 ps     -1.18 ns     +2.4 ps
z4          36.0 ps earlier      -30.9 ps     -2.51 ns     -13.6 ps
z3          97.2 ps earlier      -35.5 ps     -1.10 ns     -48.8 ps
=========== ==================== ============ ============ ==========================

In z3 the copies beside the source missed hold by up to 49 ps: the ECO's hold repair times the new
clock net before it is routed and did not see it. z4 moved the eg1 outputs' timing as well, so the
hook keeps z2's rule: the first net up the tree whose driver leads the old leaf by 80 ps at SS,
which with the new buffer's own delay brings the register about 30 ps forward. z5 is z2 with that
rule written out, and came out the same cell for cell. It is the last layout.

Static drop
-----------

The whole sign-off run on run z was stopped at 00:13 after 48 minutes, before its DRC, LVS and
levels checks, because a make of the own checks had rebuilt run z5's ECO and final stages into the
same build folder at its 32nd minute. Until then it reported (on run z)::

    PASS  clocks, sdc, constrained, exceptions, electrical, corners, parasitics, power, mutants,
          gatesim, equiv, crossings, rtl, coverage, bench, design, structure, size, lock,
          placement, grid, macros
    OPEN  slack        fail setup/func/SS: -0.050974 ns, u_clock_reset.u_core_sync.sync_out to
                       slice_low_rst_n; 109 of 36154 endpoints miss, by 0.6367 ns in all
    FAIL  ir           fail drop/VDD: 6.2499 % (at most 1.75), 43.7 mV at g_lane[3].u_lane
                       fail drop/VSS: 5.3891 % (at most 1.75), 37.7 mV at g_lane[7].u_lane
            note: each rfc_lane counts with the 111.6 mW of its own run

The worst drops are at the lanes' centres, where each lane's current is drawn, and the top's own
cells see up to 2.7% (19.2 mV at 0.681 V). Run p's whole run passed this check on the same grid.
The grid over the lanes has not been sized for eight lanes at 111.6 mW each; the item stands in
signoff/pending.
