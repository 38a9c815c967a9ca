rfc_top run 05: egress slices, bit zones, reset copies and the first routed top
==============================================================================

Runs a to i went from the build at 2b7236c (global route at -2,356 ps with 16,098
overflowing edges) to the first top that routes to GDS with no router violation and
meets hold at every corner in sign-off. Each run was built from synthesis on the
hardened lane views, with eight threads, and judged at global route before any
detailed route was started. Figures are the flow's own reports (flow constraints,
``scan_en`` free) unless the row says sign-off.

Causes and fixes
----------------

*Scan and constraints (run a).* The scan swap made every flop a new instance outside
its placement region, so the chains were ordered from a placement that ignored the
regions. The twin now joins the flop's region. The flow's ``scan_en`` multicycle counted
hold in launch-clock cycles, which left the ``axil_clk`` registers 4 ns short of hold,
and the reset bounds dropped the clock latency at one end only. Both were rewritten
per capturing clock.

*Port 1's hop (a to d).* The merge's read multiplexer and the 400 um from the spine to
the south pins missed by 288 to 615 ps in one cycle. A register slice at the pins gives
the hop its own cycle. The slice alone did not help much: with the merge's output
registers in one strip, the bits crossed the spine sideways and their repeaters went
round by the west band, where there are rows::

    u_egress_high_slice.eg_data <- u_egress_high.eg_data   -461 ps, 493 ends
    distance 499.5 um, wire length 894.3 um                  (run b)

Placing both register sets in 16 zones that follow the pins bit by bit (d), and giving
the channel between lane rows its rows back under a soft blockage for repeaters (e),
made the hop nearly straight.

*Chain hops (b, c).* In the flow's functional timing the hops from the west edge to
the far lanes' scan pins (up to 940 um) were timed in one core cycle and steered
repair. The flow now times them over three cycles of the capturing clock (the first
try, seven cycles with a launch-clock hold count, put 4 ns of hold on the ``axil_clk``
registers again in run b). Sign-off's functional mode makes them false paths, with the
floorplan check's proof that every scan enable hangs on ``scan_en``.

*Fanout across the die (b, c, f).* One ``core_rst_n`` flop reached registers 770 um
away, ``beat_ready`` drove 1,024 multiplexer bits along the west edge, and one flop per
entry select drove 532 multiplexer bits along 400 um of pins. Each now has copies by
unit, lane strip or bit slice, loaded in the same cycle as before.

*Port 0 (f).* ``eg0_ready`` reached the merge's pop through the grant logic 310 ps
after the edge (-249 ps). Port 0 got the same slice as port 1.

*Router options (b, f3).* The router's repair buffered nets over the lanes against
neighbour switching, which no limit asks for (16,000 buffers in one global-route
repair), and its first setup step on global routes doubled the failing ends (TNS -59
to -138 ns). The top turns off the first and leaves setup repair out of global routing.

*Hold on extracted wires (h, i).* Sign-off read hold 40 ps short at FF on 513 to 1,011
ends that global routing had met, mostly line buffer entries and chain hops between
clock gates. The new ECO stage repairs hold on the extracted routed layout and routes
the touched nets again (10,096 buffers, 15,362 nets, no router violation).

Runs
----

======= ==================================== ======== ========= ====== ======== ========
Run     Change                               WNS ps   TNS ns    Hold   Overflow Cells
======= ==================================== ======== ========= ====== ======== ========
a       slice at port 1, scan swap regions,  -420.1   -162.3    -59.0  7,701    144,764
        scan_en and reset constraints
b       reset copies, merge strip across     -456.8   -262.3    -4,065 3,346    143,428
        the spine, neighbour repair off
c       chain multicycle per capturing       -699.4   -412.4    -127.4 4,796    134,790
        clock, in_ready copies (1830a66)
d       bit zones for the egress registers   -331.2   -55.2     -97.3  1,240    140,774
e       repeater rows in the lane-row        -287.6   -79.2     -44.5  1,337    140,096
        channel, LVT clock tree (0405622)
f       slice at port 0, select copies       -240.9   -136.4    -34.1  2,013    147,826
        (f725411)
f3      no setup repair at global route      -317.7   -44.7     -44.4  2,077    146,786
        (e8bad8d)
g       f3 with a skew bound of 50 ps        -277.3   -68.9     -33.3  1,769    147,229
h       hold cap 40%, per-lane broadcast     -425.6   -104.5    -0.2   1,287    184,368
        source (dropped)
i       f3 RTL, hold cap 40%, ECO stage      -224.8   -93.1     0.8    2,120    162,122
        (18a2ece)
======= ==================================== ======== ========= ====== ======== ========

Run c routed in detail from 24,217 to 214 router violations in 24 iterations (44
minutes) and then rose again to 1,468. It was stopped. Runs f3, h and i routed to zero
violations in five iterations.

Sign-off timing of the routed runs (``signoff run --only slack,electrical,clocks``):

================================= ================ ================ ================
Figure                            f3               h                i
================================= ================ ================ ================
Setup func SS                     -505 ps (scan),  -291 ps,         -207 ps,
                                  -314 ps others,  -63.2 ns on      -35.4 ns on
                                  -37.5 ns on 838  1,252 ends       1,259 ends
Setup func TT                     -308 ps          -52 ps           -26 ps, 2 ends
Hold func FF                      -52 ps, 1,011    -40 ps, 513      met
Hold shift FF                     -52 ps, 1,011    -43 ps, 742      met
Output setup func SS              -466 ps (scan)   -21 ps, 120      met
Slew                              met              2 pins over      met
Port buffers                      axil_clk_out     axil_clk_out     axil_clk_out
================================= ================ ================ ================

The worst path of run i is port 1's hop, ``u_egress_high.eg_data[84]`` to
``u_egress_high_slice.eg_data[84]`` (-207 ps at SS). The rest of the 35 ns lies in the
merges' pop logic from the capture valids, the broadcast's hop to the far lanes, the
ingress inputs, and the split engine's report stages.

Not done in these runs: IR drop, DRC and LVS of the top were left to its whole
sign-off run; the forwarded clock ``axil_clk_out`` still leaves the divider's clock
gate without a buffer.
