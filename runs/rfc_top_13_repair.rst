Top run 13: the repaired RTL laid out again
===========================================

Two RTL faults were mended: a register write that a core reset overtook was lost with an OKAY
response (``rfc_axil_regs``), and the lane's line queues reached their high level in waves of
commits at low split thresholds (``rfc_line_queue``, high level 44 in place of 40). Both levels
were laid out again from these sources. Slacks are in ps, setup at SS and hold at FF, from the
flow's final report on OpenROAD's extraction of the final DEF, which equals the sign-off's
parasitics.

Lane
----

Lane run 12a (209ae84) is the first lane layout with the high level of 44. Its final report read
+6.9 ps setup and +5.3 ps hold with 47,383 cells (lane run 11b: +4.9 and +8.5 with 47,796), and
its whole sign-off run gave +11.6 and +9.8 ps (``runs/signoff_rfc_lane.rst``). The same
flow rebuilt lane run 11b's DEF byte for byte on this machine before the change (SHA-1
``e5049393``), and rebuilt run 12a's (``d8398a52``) each time the ECO script changed, since the
lane sets none of the new ECO options.

The first draw
--------------

Top run 13a (209ae84 with the lane of run 12a) placed at -86.2 ps, read -96.3 ps on the extracted
routed layout, and ended at -39.3 ps with 125 ends missing (TNS -1.81 ns). Run 12b was built
again on this machine from bd73819 and reproduced its DEF byte for byte (``a13b167a``), so the
two layouts could be compared end by end. The ends that missed in run 13a stand at the same
places in both, and run 12b met them by 26 to 169 ps. The router's report of failing paths, which
splits each path's time into wire, buffers, logic and skew, gave the difference (buffer time in
ps):

======================================= ======= ======= ============ ============
End (setup at SS)                       13a     12b     Buffers 13a  Buffers 12b
======================================= ======= ======= ============ ============
``any_busy`` from lane 7's busy flag    -39.3   +37.0   295.5        195.6
``eg1_data`` bit 85 at port 1's slice   -36.4   +26.0   383.4        303.0
``middle_data[453]`` (ingress hop)      -33.3   +134.8  306.1        180.7
``eg1_data`` bit 100 at port 1's slice  -26.5   +130.8  356.5        176.1
``stored[342]`` of port 0's buffer      -27.1   +84.9   390.4        189.8
======================================= ======= ======= ============ ============

The wire time and the clock skew of these paths were alike in both runs. Their buffer chains
were not: in run 13a bit 100 of port 1's hop ran through BUFx2, BUFx3 and INVx1 cells with slews
of 84 to 99 ps, in run 12b through INVx4 to INVx11 and BUFx12f. Placement had timed these hops
at +370 to +460 ps in both runs, so the sizing came from the ECO alone. In run 12b the first ECO
round met the routed layout at -229.3 ps and sized the hops, and the second closed it. In run
13a the second and third rounds changed no cell. Tried on run 13a's routed layouts, the setup
repair sized 11,657 cells and took TNS from -1.67 to -0.10 ns where the worst end missed by
39 ps, and changed nothing where it missed by 54 ps, at every area price and effort tried. Run 13a's tree was also 109 ps wide
against 82 ps in run 12b, and its registers 80 ps earlier.

The ECO
-------

Two steps were added to the last ECO round, both of them generic, and the repair was asked to go
on with the ends within its reach:

- A register whose setup still misses after the repairs gets up to four buffers in front of its
  clock pin, where its own outputs keep the setup margin and no hold check at FF comes to miss.
  Port registers keep their clocks. Sizing then runs again.
- An end that still misses setup and is driven by a hold buffer is moved ahead of it, up the
  chain, while its hold at FF keeps the margin and 5 ps. Hold repair had put three buffers on
  ``eg0_ready`` ahead of port 0's bit-group gates, which had 48 ps of hold to spare, for the skid
  and valid registers on the same net.

======= ======== ============================== ======== ========= =========
Run     Draw     ECO                            Final    TNS (ns)  Ends
======= ======== ============================== ======== ========= =========
13a     1        three rounds of sizing         -39.3    -1.81     125
13b     1        with clock delays (46)         -18.3    -0.15     15
13b'    1        with clocks and hold bypass    -16.8    -0.08     13
13c     2        (stopped in detailed routing)
13d     3        with clock delays              +10.0    0         0
======= ======== ============================== ======== ========= =========

Run 13d was made at 40430b1 with the third draw. The flow of 3c2c50d, which adds the bypass and
draws the third, rebuilt its DEF byte for byte (SHA-1 ``1c673910``), since neither step finds an
end that misses there.

Run 13b' is the third ECO round of run 13b run again with the bypass (12 buffers bypassed),
timed on the extraction of its round. What is left in runs 13b and 13b' is ``eg0_ready`` into
port 0's slice: its skid and valid registers need five hold buffers at FF, because the slice's
clock leaves came 30 to 36 ps after the mean of all registers, and the same buffers cost 170 ps at
SS. That window is set by the tree, which no ECO step changes.

The draw
--------

The placer's draw moved the result by more than any ECO step. Run 13c (the second draw) placed at
-85.4 ps and global-routed at -191.7 ps, and its detailed routing still had 21 violations after
19 minutes, when it was stopped. Run 13d (the third draw) placed at -251.6 ps, met the extracted
routed layout at -103.7 ps, and closed in the ECO: -23.4 ps before the second round, +5.5 ps
before the third, and +10.0 ps with hold +5.1 ps and 109,904 cells, with no clock delay needed.
Its global route left 587 edges over capacity, against 393 for the first draw and 2,867 for the
second, whose slow detailed routing that explains. The flow now draws the third (``place_seed``). The new ECO steps stay, since they mended run 13a's
draw from -39.3 to -16.8 ps, and they act only where an end misses.

Not checked
-----------

The draws were not compared beyond these three, and each was judged by the flow's final report
before the sign-off run. Run 13b' was not routed to a final stage.
