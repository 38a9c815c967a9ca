rfc_top run 09: top grid and lane supply pins, reset synchronizer, ECO rounds
=============================================================================

Runs 09a to 09f start from run z5's committed flow (2c54a16) and the same synthesized netlist.
Runs 09a to 09e ran from working states on top of 2c54a16 (``2c54a16+`` in runs.csv); their
changes landed in ef2f5c2 (grid), 7b6e741 (reset region) and af8e60d (ECO), at which the flow
builds run 09f.
Timing figures marked "OpenROAD" come from ``flow/scripts/extract.tcl`` on the final DEF, read into
the router's timer, which matched sign-off within 0.5 ps on run z5; the flow's own final report
uses the router's extraction and is listed beside them.

Static drop
-----------

Run z5's whole sign-off run read 6.25% on VDD and 5.39% on VSS at the lanes' centres. Sign-off's
IR analysis (OpenROAD's) draws each lane's 111.6 mW at the middle of each of the lane's pin
shapes; with one shape for each M6 supply strap, that is 29 points on the lane's vertical middle
line, each drawing about 5.5 mA. The current report of run z5 showed it flowing 4.7 um and 6.1 um
along the 0.288 um M6 strap to the nearest M7 straps, about 18 mV on that stub alone. The router's
own analysis spreads a block's current over its vias and read 14 mV worst on the same grid and
placement, so the study below uses OpenROAD's.

``scripts/grid_study.tcl`` rebuilds the grid of a placed top from a variant of the grid script and
solves VDD with OpenROAD's analysis, the bump points of ``signoff/rfc_top_bumps.py`` and the cell
powers of run z5's sign-off run (958.4 mW matched by name, 62.4 mW of renamed or new cells left
out). On run 09a's placement:

=============================================================== ===========
Grid variant                                                    VDD drop
=============================================================== ===========
run z5's grid                                                   85.8 mV
M8 2.0 um, M9 6 um, band straps 0.5 um from the lanes           5.7 mV
the same, lane pins one shape a strap (run z5's abstract)       34.5 mV
the same with band straps 1.0 um from the lanes                 83.7 mV
M8 and M9 1.6 um, band straps 0.5 um from the lanes             7.7 mV
M8 1.68 um, M9 6 um, 0.5 um (committed, ef2f5c2)                5.8 mV
=============================================================== ===========

With the band straps 1.0 um short of a lane, they ended before the last rail of the row beside
the lane's edge, and that rail was fed only from the channels: the cells on it read 84 to 86 mV in
the study (run z5's own sign-off run read 2.7% at the top's cells, with another placement). The
study cannot judge VSS: with cells placed, rebuilding the grid loses the vias of the rail on the
die's lower edge (PDN-0195).

The committed changes (ef2f5c2): the lane's abstract gives each M6 supply strap as abutting pieces
of about 5.4 um (``flow/rfc_lane/views.tcl``), M8 straps 1.68 um, M9 straps 6 um, band straps
0.5 um from the lanes. Run 09a had M8 at 2.0 um, 0.7 um apart, and the router's checker marked
every pair (219 markers, spacing of wide M8); 1.68 um keeps the 1 um that the rule asks.

Reset synchronizer
------------------

The core reset synchronizer moved from the west edge to a region beside lane 5's south corner
(7b6e741). Run 09a placed at -91.8 ps (run z: -247.6 ps), and no reset copy was among the routed
misses of runs 09c to 09f.

ECO rounds
----------

Run 09b rebuilt the top from the floorplan with the grid and the reset region. Its routed stage
read -91.2 ps with TNS -28.8 ns before the ECO, and the final DEF -29.1 ps on 1,091 ends (OpenROAD).
Of those, 488 ends were lane 1's line outputs into their capture registers and 269 the ingress
inputs: the global-route stage had put hold buffers on them on estimated wires, ten on one lane 1
line bit, which then met hold at FF by 129 ps on the extracted wires and missed setup by 22 ps.

The ECO (af8e60d) now takes out hold buffers that lie on both the setup path of an end that misses
and the hold path of that end, while the FF hold slack less their delay keeps the hold margin and
5 ps; hold repair then mends what the removal costs other ends. It runs three rounds, each on
OpenROAD's extraction of the round before, and the router's repair is allowed more area per
percent of the period (``eco_area_per_period``): at its default it stopped after 34 resizes.

=========== ================================================ ================== =================
Run         Change                                           Final, OpenROAD    Flow's own final
=========== ================================================ ================== =================
09b         grid, reset region, two rounds                   -29.1 ps, 1,091    -34.9 ps, -25.7 ns
                                                             ends, -14.5 ns
09c         hold buffers taken out (1,355 and 141)           -27.7 ps, 126      -35.0 ps, -3.5 ns
                                                             ends, -1.13 ns
09d         router's repair at area per period 20; round 2   -39.2 ps, 15       -12.6 ps, -2.1 ns
            adds buffers                                     ends, -0.20 ns
09e         round 2 sizes only                               -39.4 ps, 15       -14.9 ps, -2.4 ns
                                                             ends, -0.20 ns
09f         a third round                                    -17.4 ps, 15       -14.9 ps, -2.4 ns
                                                             ends, -0.12 ns
=========== ================================================ ================== =================

Hold at FF stayed at +7.7 ps (OpenROAD) from run 09c on. In runs 09d and 09e, four ends on one
lane 0 line bit read -39 ps: after round 1 the bit's buffer drove 24 fF up the channel between
lanes 1 and 2 and the end missed by 3 ps; round 2 resized that buffer, its net was routed again
with 44 fF, and the end missed by 39 ps. Round 3 resized the next inverter and left -17.4 ps.
Run 09f's other misses: the split engine's grant from lane 2's report stage (-10.3 ps; that
register stood beside lane 2's strip, 620 um from the grant registers), its version pick
(-7.7 ps), port 1's entry selects from the slice's skid flag (-5.7 ps) and one line buffer gate
enable (-2.9 ps).

Runs 09g to 09i
---------------

Run 09g put the middle stage of each lane's crossing report (``middle_valid``, ``middle_report``)
in the broadcast's halfway regions, so that the grant logic would read a valid from 450 um
rather than 620 um. It rebuilt the top from the floorplan in a build folder of its own, and its
routed stage read -345.5 ps before the ECO, -220.1 ps after two rounds and -226.9 ps at the final report: hold buffers stood
between ``eg0_ready`` and port 0's output gate enables on this placement's clock tree. It was
not kept (the region patch is not committed).

Run 09h ran run 09f's third round with buffers allowed; it made the same 18 changes as the
sizing round, and the final report came out at -14.8 ps against -14.9 ps. Not kept.

Run 09f's whole sign-off run (below) read hold misses at the ports that the flow had not seen:
``eg1_ready`` into port 1's slice flags at -16.7 ps at FF and ``in_data[424]`` at -6.1 ps at TT.
The SDC's port budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the SDC is read. The ECO read its constraints before the
parasitics, so with zero wire delay it picked a line buffer register whose FF arrival came out
24 ps after sign-off's reference (446.8 ps against 422.4 ps), and the ports' hold read 24 ps
better in the flow. Read again after the parasitics, the flow's figure fell to -17.5 ps, within
1 ps of sign-off's. The ECO and the final report now read the constraints again on the extracted
wires (d27bcba). Run 09i ran the three ECO rounds of that flow on run 09f's routed stage in a
scratch folder:

=========== ================================ ==================================
Run         Setup at SS (OpenROAD)           Hold at FF (OpenROAD, reference
                                             picked on the extracted wires)
=========== ================================ ==================================
09f         -17.4 ps, 15 ends, -0.12 ns      -17.5 ps
09i         -14.6 ps, 7 ends, -0.06 ns       -3.7 ps, 2 ends
=========== ================================ ==================================

Run 09i's two hold misses are ``eg1_ready`` into port 1's slice flags ``eg_valid`` and
``skid_valid``. Their clock leaf is 67 ps before the mean arrival at SS and 85 ps after it at FF:
its path has more wire and fewer buffers than the mean's, and wire delay does not scale with the
corner. The path meets setup by 4.8 ps at SS with three hold buffers, so hold repair can add no
more. The port clock hook judges leaves by the worse corner and left this one as it was.

Port skew
---------

Run 09f's whole run failed the clocks check on port skew: port 1's output registers
(``u_egress_high_slice.eg_data``) came up to 44 ps after the mean arrival at SS (202 of 2,109 port
registers over 34 ps; 79 at TT, 39 at FF). They stand behind their bit groups' output gates, and
on this placement's tree the gates' leaves came 26 to 46 ps late at the ECO (the hook's report,
``port_clock_leaves.rpt``). The ECO hook moves a late leaf up the tree only through a buffer, and
could not move a leaf behind a gate.

Reading the hook for this showed that its move up the tree has never run: the limit of two leaves
a net compares the result of ``dict incr``, which is the whole dictionary, with 2, so every late
leaf was left as it was in all earlier runs, and only early leaves got delay buffers. Made to run
(run 09j, two leaves and eight gates a net), it slowed the nets that took the moved pins, and the
leaves left on them came 18 to 20 ps later: worst leaf 63.6 ps against 45.5 ps. Moving only the
gates (run 09k, up to eight a net) did the same. Neither was kept; the hook stays as it was, and
the port skew miss stands in ``signoff/pending``. A fix belongs in the clock tree stage, which
balances the gated branches of port 1's slice against the rest.

Whole run on run 09f (stopped)
------------------------------

The whole sign-off run on run 09f (af8e60d) ran from 04:43 with ``-j 8`` and was stopped after
87 minutes, during its DRC, once run 09i had shown the port hold fix; it gave no verdict. Until
then it reported::

    PASS  lock, size, structure, bench, design, crossings, placement, equiv, coverage, rtl,
          gatesim, power, parasitics, electrical, corners, mutants, sdc, lvs, routing
    OPEN  slack   setup/func/SS -17.0 ps, capture_line[471] into its line buffer entries,
                  13 of 36,154 ends (-0.097 ns); hold/func/TT -6.1 ps (in_data[424], 3 ends);
                  hold/func/FF -16.7 ps (eg1_ready into port 1's slice flags, 8 ends);
                  the same hold misses in mode shift
    OPEN  ir      drop/VDD 1.8157 % (12.7 mV at load_slew38654, 58.6, 64.0 um);
                  drop/VSS 1.8767 % (13.1 mV at load_slew45941, 58.6, 64.3 um)
    FAIL  clocks  port_skew/func/SS 44.0 ps (u_egress_high_slice.eg_data[188]), 202 of 2,109
                  port registers over 34 ps; TT 40.7 ps (79), FF 38.6 ps (39)

The drop fell from 6.25% (run z5) to 1.82% on VDD and 1.88% on VSS, and the lanes are no longer
its worst places: both worst points stand at the west band's edge beside lane 0, where the rows end
0.5 um short of the lane and the last M5 pair of the band stands 4.3 um before that end, so the
cells there draw their current along 4 um of M1 and M2 rail. The grid study on run 09b's placement
(cell powers of this run) read the committed grid at 13.4 mV, with the worst at the mouth of the
channel between lanes 4 and 5; with the band's M5 straps every 2.7 um, as in the lane, it read
7.9 mV, and with the M5 pattern shifted by 4.8 um, 12.1 mV. The denser M5 costs signal tracks on
M5 in the bands and has not been run through the flow.

Whole run on run 09i (stopped)
------------------------------

The flow at c6591b6 rebuilt run 09i in the build folder byte for byte (its final DEF has the same
sha256 as the scratch run's). Its whole run started at 06:26 with ``-j 10`` and was stopped after
40 minutes, before its DRC, LVS and levels checks, once run 09l had shown the denser M5; it gave no
verdict. Until then::

    PASS  lock, size, structure, design, bench, placement, crossings, equiv, coverage, rtl,
          gatesim, power, parasitics, electrical, corners, mutants, grid, macros, exceptions,
          constrained, sdc
    OPEN  slack   setup/func/SS -14.2 ps, capture_line[471] into its line buffer entries,
                  14 of 36,154 ends (-0.070 ns); hold/func/FF -4.4 ps (eg1_ready into port 1's
                  slice flags, 2 ends) and the same in mode shift; hold at TT met
    OPEN  ir      drop/VDD 1.8169 % (12.7 mV), drop/VSS 1.8951 % (13.3 mV), both at the west
                  band's edge beside lane 0
    FAIL  clocks  port_skew/func/SS 43.8 ps (u_egress_high_slice.eg_data[188]), 202 of 2,109
                  port registers over 34 ps; TT 40.4 ps (65), FF 38.4 ps (34)

Run 09l: band M5 every 2.7 um
-----------------------------

Run 09l rebuilt the top from the floorplan with the band's M5 pairs every 2.7 um (7af2d76), in a
scratch build folder at 4 threads; run 09m repeated it at 8 threads and wrote the same DEF and GDS
(and the same lane), so it is the layout of the whole run below. Global routing read 672 tracks of
overflow (635 on run 09b), the router's checker none.

=================================== ================== =================== ===================
Stage                               Setup at SS        TNS                 Hold at FF
=================================== ================== =================== ===================
placement (router's estimates)      -147.4 ps          -6.43 ns            +6.0 ps
routed, before the ECO (OpenROAD)   -127.5 ps          -22.99 ns           +3.4 ps
after round 1 (OpenROAD)            -20.5 ps           -0.25 ns            +8.2 ps
after round 2 (OpenROAD)            -8.1 ps            -0.012 ns           +8.2 ps
final DEF (OpenROAD)                -8.1 ps, 5 ends    -0.010 ns           +8.2 ps
final report (router's extraction)  -7.2 ps            -0.079 ns           +8.5 ps
=================================== ================== =================== ===================

The port clock hook left the worst port leaf 34.4 ps from the mean (45.5 ps on run 09i). Run 09l
has 129,933 cells (run 09i: 148,811): the global-route stage, which repairs hold and not setup at
the top, added 20,050 cells against 39,251 on run 09b.
