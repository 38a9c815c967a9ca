rfc_top run 07: a middle slice for port 1 (not kept), and the port clock leaves at SS and FF
=========================================================================================

The whole sign-off run on run p (runs/signoff_rfc_top.rst) left setup open at -100.5 ps on
458 ends and failed the port register skew at TT and FF. Its worst groups at SS were port
1's 400 um hop from the merge's output registers in the spine to its slice at the pins
(106 ends, -77 ps), the slice's ready back into the merge's entry selects (54 ends,
-46 ps), ``eg*_ready`` into the enable of each slice's output clock gate (-92 and -73 ps,
one end each), and lane 3's reset copy into the split engine's middle report stage
(-100.5 ps), whose register stood beside the engine, 865 um from that copy.

Run q: port 1's middle slice
----------------------------

Run q took the RTL of 98d0c8f: a second register slice for port 1 in the channel between
lane rows 0 and 1, in 16 zones in the channel's middle 16 rows, under soft blockages
above and below; a reset copy for each lane of the split engine's middle stage; and the
bench holding six lines at port 1 (31c623f, all 12 runs passed in both simulators). It
was built from synthesis at 8 threads from global route on (4 before), on a folder of
its own, with the lane rebuilt bit for bit. Three variants of the slices' output gate
were tried on the way, each judged at global route or on the final database:

=================================== ============ ============= ============= ==========
Variant                             Placement    Tree stage    Global route  Final
                                    WNS, TNS     WNS, TNS      WNS, TNS      WNS, TNS
=================================== ============ ============= ============= ==========
one gate per slice (as run p)       -147.5 ps,   -199.3 ps,    -321.6 ps,    -127.2 ps,
                                    -2.5 ns      -14.3 ns      -144.8 ns     -13.9 ns
gates of eight bits by synthesis    -222.9 ps,   -388.1 ps,    -232.3 ps,    -141.4 ps,
                                    -35.3 ns     -68.9 ns      -62.5 ns      -25.0 ns
no gate (enable multiplexers)       -277.4 ps,   -319.9 ps,    -513.6 ps,    stopped
                                    -36.3 ns     -125.0 ns     -438.8 ns
run p, for comparison               -240.8 ps,   -370.9 ps,    -245.8 ps,    -65.6 ps,
                                    -7.0 ns      -37.1 ns      -43.3 ns      -3.7 ns
=================================== ============ ============= ============= ==========

With eight gates a slice (a trial of the RTL), the gates came out of the tree from 743 to
1,051 ps on global-route estimates, and global route's hold repair reached its cap. With
gates of eight bits inferred by synthesis, the middle slice's flags, in its west zone,
reached its 536 bits through up to 870 um of wire (-111.6 ps, 274 ends). Without gates,
``eg*_ready`` took 306 ps of buffers to its 536 multiplexers (-272 ps at global route),
and the run was stopped there.

The last variant kept run p's single gates, put each slice's output gate and the middle
slice's flags in the middle zone, and raised global route's hold buffer cap from 40% to
50% of the cells, since the repair had stopped at 58,119 buffers with shift hops still
131 ps short. It inserted 67,408 hold buffers (run p: 42,413) and ended at -127.2 ps,
TNS -13.9 ns, 209,575 cells, router 0 violations. Its worst groups on the extracted
wires:

* port 0's line buffer writes from its capture registers beside lanes 0 and 1, 450 to
  650 um (-127.2 ps, about 300 ends), with 300 to 360 ps of buffers on each;
* the first half of port 1's hop, from the merge in the spine to the middle slice
  (-75.9 ps, 54 ends): 660 um of wire for 208 um between the registers, since only M7
  crosses lanes 4 and 5;
* the merge's entry selects and the split engine's report stages, as in run p.

The middle slice did not give port 1's hop the margin that it was meant to, and the layout
as a whole came out worse than run p, so the RTL and bench went back to 384dbd5's top
(9f4ae1a). The whole state of run q is kept on the branch ``middle-slice`` (7cfd2c4).
The router's detour over the lane row and the hold repair's buffers on the line buffer
writes are the causes to mend before the slice is tried again.

Port clock leaves at SS and FF
------------------------------

The ECO hook moved each port register's clock leaf towards the mean arrival at SS only.
Sign-off measures each corner, and on run p the egress slices came up to 44.8 ps early at
FF and 39.5 ps at TT. The hook now reads each leaf's rising arrival at SS and FF, midway
between early and late as the budgets take it, and judges it by the worse of the two. It
leaves the slices' skid registers alone (they have no port path), moves at most two
leaves onto any one net (in a trial, twenty leaves moved onto one net behind a gate slowed
it by 2 ns), measures every leaf before any change, and reports each leaf again once
every change is kept or taken back. On run p's final database it changed 51 of 102
leaves and left none more than 28.2 ps from the mean.

Runs r and s: run p's routed database with the new hook
-------------------------------------------------------

Run r rebuilt run p's ECO, final and GDS stages with the hook of dae8177 (eight threads),
and was judged with ``signoff run --only placement,slack,electrical,clocks,levels``::

    PASS  placement    4 of 4 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 788 s
    OPEN  slack        35 of 36 items passed, 792 s
            fail setup/func/SS: -0.13237 ns (at least 0), u_egress_high.eg_data[125]$_DFF_P_/QN to
            u_egress_high_slice.eg_data[125]$_DFF_P_/D; 460 of 35466 endpoints miss, by 5.087 ns in all
    FAIL  clocks
            fail port_skew/func/SS/clk: 0.03732 ns (at most 0.034), u_egress_high_slice.skid_valid$_SDFF_PP0_/CLK
            at 0.695, mean 0.7324; 1 of 2109 port registers over
            fail port_skew/func/TT/clk: 0.043489 ns ... 1 of 2109 port registers over
            fail port_skew/func/FF/clk: 0.0483 ns ... 1 of 2109 port registers over
    PASS  levels       1 of 1 items passed, 0 s

The port skew fell from 428 registers over at FF (run p) to one, the slice's skid flag,
which the hook had left alone with the skid data registers although ``eg*_ready`` reaches
it. Setup came out 32 ps worse than run p's at about the same total (-5.09 ns against
-5.48 ns): port 1's slice registers now clock about 65 ps later at SS behind three delay
buffers, so the hop into them needed more hold buffers at FF, and the hop's data took
670 ps. Hold passed (+5.7 ps). Run s takes the skid flag into the hook's leaves and
leaves only the skid data registers out.

Run s rebuilt the ECO, final and GDS stages with twelve threads and the hook of 7ff2398
(flow figure -77.2 ps, TNS -4.2 ns, 183,030 cells, router 0 violations)::

    PASS  placement    4 of 4 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 712 s
    OPEN  slack        35 of 36 items passed, 715 s
            fail setup/func/SS: -0.13097 ns (at least 0), u_egress_high.eg_data[125]$_DFF_P_/QN to
            u_egress_high_slice.eg_data[125]$_DFF_P_/D; 560 of 35466 endpoints miss, by 7.217 ns in all
    PASS  clocks       16 of 16 items passed, 2554 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=-0.13097 hold_slack_ns=0.005424

The port register skew passed at every corner, and setup stayed open at about run r's
worst figure with 100 more ends (-7.2 ns in all). Run s is the last layout. Its DRC, LVS,
static drop and gate-level simulation were not run again after the ECO, and no whole run
was made on it.

=========== ================ ============== =============== =========== ========
Run         Setup at SS      Ends, TNS      Port skew (FF)  Hold        Levels
=========== ================ ============== =============== =========== ========
p (whole)   -100.5 ps        458, -5.48 ns  44.8 ps, fail   +3.5 ps     fail
r           -132.4 ps        460, -5.09 ns  48.3 ps, fail   +5.7 ps     pass
s           -131.0 ps        560, -7.22 ns  pass            +5.4 ps     pass
=========== ================ ============== =============== =========== ========
