Own checks
==========

These checks cover what the sign-off command does not measure. Each runs from make and
leaves its files in ``build/checks/``. The scan shift and equivalence checks write their
netlist from the level's most recently stored layout with the router's ``write_verilog``
(fill, taps and decaps left out), so they judge whatever stage the flow last reached.

======================= ======================================================================
Target                  What it does
======================= ======================================================================
``check-vt-LEVEL``      SLVT share of the standard cells (fill, taps, decaps and macros
                        aside) in the newest DEF or netlist, against the specification's 28%
``xcheck``              rfc_top in RTL, four-state from power-up: resets high for 4 cycles,
                        then both asserted for their minimum of 8 ``clk`` cycles; from the
                        release on, no control output may be X or Z through an AXI4-Lite
                        write and read and 300 cycles of full-rate traffic with egress stalls
``scan-shift-LEVEL``    traces every chain back from ``scan_out`` (length, inversions, every
                        scan flop on one chain), then shifts a pseudo-random pattern through
                        all chains at 5 ns with ``scan_en`` high and compares every bit at
                        ``scan_out`` after exactly the chain length
``equiv-LEVEL``         proves the layout netlist equal to the RTL with ``scan_en`` held at 0
                        and ``scan_out`` removed from both sides; only a proof passes
``views-check``         reads each level's hand-off views (abstract, SS, TT and FF timing
                        models, netlist) and compares them port by port, names and
                        directions, with the supply pins and every pin's shape in the abstract
                        and its size against the final DEF's die; part of ``make signoff``
``mutant-proofs``       proves each surviving mutant of the sign-off's draw equal to its
                        original unit at the unit's outputs, and requires a broken copy of the
                        same unit to fail (``tests/mutants/README.rst``)
======================= ======================================================================

Results of 2026-12-22
---------------------

The lane was checked on its final stage of 20:57 (routed, filled).

================== ================================ ================================ ======
Check              Input                            Figure                           Result
================== ================================ ================================ ======
Vt mix, lane       ``6_final.def``                  SLVT 6,748 of 46,086 (14.6%)     pass
X check, top       RTL, 8 lanes                     0 unknown of 986 samples,        pass
                                                    2,400 tuples in, 518 lines out
Scan shift, lane   ``6_final.odb``                  2 chains of 4,250 flops, both    pass
                                                    even inversion; 8,500 bits,
                                                    0 wrong
Equivalence, lane  ``6_final.odb`` against RTL      proved, 11 macros at their pins, pass
                                                    10 s
================== ================================ ================================ ======

An earlier final stage of the same day (20:47) failed the Vt check with 14,131 of 46,082
cells in SLVT (30.7%). Its routed stage had the same share and its placement 10.0%, so the
SLVT cells came from repair between placement and routing. The flow's cell-by-cell repair
on routed wires then brought the share to 14.6%::

    vt mix rfc_lane: FAIL, SLVT 30.7% against at most 28%
    vt mix rfc_lane: PASS, SLVT 14.6% against at most 28%

Bad inputs
----------

Each check was run once on an input with one fault, on scratch copies that were not
committed.

================================================ ============================================
Fault                                            Outcome
================================================ ============================================
X check: reset of ``s_axil_bvalid`` removed      fail, 18 unknown samples of
from ``rfc_axil_regs`` (copy of rtl/)            ``s_axil_bvalid`` from the release (cycle 12)
Scan shift: ``SI`` of one flop of lane chain 0   fail in the trace: the flop has no scan input
left open
Scan shift: ``SE`` of the same flop tied low     fail in simulation: 4,250 of 8,500 bits wrong
                                                 (every bit of chain 0 behind the flop)
Equivalence: one ``INVx1`` of the lane netlist   not equivalent, the suspect named at
replaced by ``BUFx2``                            ``u_split_map.u_map/address_q[5]``
================================================ ============================================

The X check also fails when no control output is unknown before the release, because
then the run was not four-state (14 such samples in the run above).

Top
---

The floorplan check on the routed top of run i (commit 18a2ece, ``build/rfc_top/6_final.def``)::

    macros 8, orientations {'N': 6, 'FS': 2}
    signal pins 2252: {'west': 1176, 'south': 1076}
    scan chains 16: [2074, 2074, ..., 2074] flops of 33184, block chains passed [1, 1, ..., 1]
    scan enable: 0 SE or scan_en pins off the scan_en tree
    floorplan check passed

Each of the 16 chains starts at a top ``scan_in`` port, passes one chain of one lane
and then 2,074 top flops to its ``scan_out`` port. The scan enable part of the check is
the proof behind the functional mode's false paths on the chain hops: every scan flop's
and clock gate's ``SE`` and every lane's ``scan_en`` hangs on ``scan_en`` through
buffers and pairs of inverters only. It was seen to fail on the lane's final DEF with
one ``SE`` pin taken off its net::

    scan enable: 1 SE or scan_en pins off the scan_en tree
    FAIL 1 pins off the scan_en tree, such as beat_data\[1\]\[9\]$_DFF_P_/SE

Its first version reported 349 pins of the lane off the tree, because it did not follow
the ``CKINVDCx20`` pairs of the lane's ``scan_en`` tree. It now follows inverters and
counts them, so a pin behind an odd number of inverters fails.

Router DRC of the top
---------------------

``scripts/check_router_drc.py`` stands in for the sign-off's DRC of the top, which did not
finish (signoff/pending, ``rfc_top:drc``). It reads the final stage's own check of the
routed top, a detailed route with ``-check_only`` from scratch, and fails on any violation,
on a marker in its report, or when the check or its report is missing. On the top at
d7bffb9 it reads 0 violations and 0 markers; on a copy of that log with the count set to
3 it fails::

    router drc rfc_top: 3 violations in .../6_final.log, report .../6_final_drc.rpt: 0 markers
    router drc check failed

It checks the router's rules only, not the kit's deck, and it does not look inside the
lanes, whose own sign-off DRC passed.

Results on the layout of run p (4a76b75)
----------------------------------------

``make checks`` on the final stages of the signed-off lane and of run p's top, 2026-12-23:
10 passed, 0 open.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; top utilization 51.2% of the 851.96 x 596.43 um core
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 14.4% SLVT, rfc_top 13.3% (182,102 cells), against at most 28%
xcheck             986 samples, no unknown control output
scan shift         rfc_lane 8,500 bits; rfc_top 16 chains of 6,358 or 6,359 flops (each a lane
                   chain of 4,250 and 2,108 or 2,109 top flops), 101,737 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layout of run r (dae8177)
----------------------------------------

``make checks`` on the signed-off lane and on run r's top (run p's routed database with
the ECO hook of dae8177), 2026-12-23: 10 passed, 0 open.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; top utilization 51.2% of the 851.96 x 596.43 um core
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 14.4% SLVT, rfc_top 13.9% (25,476 of 183,025 cells), against at most 28%
xcheck             no unknown control output
scan shift         rfc_top 16 chains of 6,358 or 6,359 flops, 101,737 bits, none wrong;
                   rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

The same ten checks pass on run s (7ff2398), with rfc_top at 11.9% SLVT (21,806 of
183,049 cells) and the same scan and equivalence figures.

Results on the layout of run z5 (f533e7a)
-----------------------------------------

``make checks`` on the signed-off lane and on run z5's top, 2026-12-24: 10 passed, 0 open.
The floorplan and Vt mix checks of the lane read its placed DEF in that run, since they took
the newest file and the placement stage had just run again with the same result; from b34e5c9
they take the latest stage in flow order, and on the final DEF the lane gave the figures below.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; top utilization 50.6% of the 851.96 x 596.43 um core
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 14.4% SLVT (6,589 of 45,882 cells), rfc_top 12.6% (17,851 of
                   142,077 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
scan shift         rfc_top 16 chains, each a lane chain of 4,250 and 2,114 or 2,115 top flops,
                   101,825 bits, none wrong; rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layout of run 09i (c6591b6)
------------------------------------------

``make checks`` on the signed-off lane and on run 09i's top, 2026-12-24: 10 passed, 0 open.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; top utilization 50.7% of the 851.96 x 596.43 um core, 16
                   chains (2,114 or 2,115 top flops each behind a lane chain), supply to M9
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 14.4% SLVT (6,589 of 45,882 cells), rfc_top 13.0% (19,415 of
                   148,830 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
scan shift         rfc_top 101,825 bits, none wrong; rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layout of run 09m (7af2d76)
------------------------------------------

Run 09m is run 09l at 8 threads, built in a folder of its own and linked as the build folder for
its whole sign-off run. The checks of ``make checks`` ran one by one through
``scripts/run_check.sh``, without that target's flow prerequisites, whose stage stamps name the
other folder (make would have rebuilt the layout under the running sign-off), 2026-12-24:
10 passed, 0 open.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; top utilization 50.4% of the 851.96 x 596.43 um core, 16
                   chains (2,114 or 2,115 top flops each behind a lane chain), supply to M9
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 14.4% SLVT (6,589 of 45,882 cells), rfc_top 16.2% (21,039 of
                   129,952 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
scan shift         rfc_top 101,825 bits, none wrong; rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layout of run 09n (332dbab)
------------------------------------------

Run 09n was built in the same folder as run 09m, to which the build folder links. The checks of
``make checks`` ran one by one through ``scripts/run_check.sh``, without that target's flow
prerequisites (the stage stamps name the folder's own path, so make would have rebuilt both
levels under the running sign-off), 2026-12-24: 10 passed, 0 open.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; top utilization 50.4% of the 851.96 x 596.43 um core, 16
                   chains (2,114 or 2,115 top flops each behind a lane chain), supply to M9
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 14.4% SLVT (6,589 of 45,882 cells), rfc_top 16.0% (20,708 of
                   129,700 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
scan shift         rfc_top 101,825 bits, none wrong; rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layouts of top run 12b (fe870ce) and lane run 11b
-----------------------------------------------------------------

The build folder held both layouts as the flow built them, and ``make checks`` ran with its flow
prerequisites, which found every stage's inputs unchanged, 2026-12-24: 10 passed, 0 open.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; lane utilization 69.0% of the 188.84 x 154.17 um core, top
                   50.1% of the 851.96 x 596.43 um core, 16 chains of 2,118 or 2,119 flops
                   (each a lane chain and top flops)
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 12.2% SLVT (5,872 of 48,047 cells), rfc_top 13.7% (15,193 of
                   111,101 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
scan shift         rfc_top 101,893 bits, none wrong; rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layouts of top run 13d and lane run 12a (flow of 3c2c50d)
------------------------------------------------------------------------

``make checks`` ran on a build folder that started empty, after both layouts were built,
2026-12-25: 10 passed, 0 open. ``make hierarchy-checks`` (flat timing and the budget report)
passed, and ``make throughput-checks`` gave ``OPEN throughput_thresholds_8_10: failed, listed in
signoff/pending``, with the table of ``runs/workload_streams.rst`` unchanged.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; lane utilization 69.0% of the 188.84 x 154.17 um core, top
                   50.1% of the 851.96 x 596.43 um core, 16 chains of 2,118 or 2,119 flops
                   (each a lane chain and top flops)
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 10.4% SLVT (4,948 of 47,634 cells), rfc_top 16.4% (18,005 of
                   109,923 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
scan shift         rfc_top 101,893 bits, none wrong; rfc_lane 8,500 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results on the layouts of top run 14j and lane run 14a (flow of 2a62f84)
------------------------------------------------------------------------

``make checks`` at 1a28eb1 with the testbench of 7e09c38, 2026-12-25: 11 passed, 0 open (the new
check ``bench_five_lanes`` runs every testbench run in a five-lane build). ``make
hierarchy-checks`` (flat timing and the budget report) passed, and ``make bench-streams`` failed
on the seven streams at threshold 10 with eight lanes that ``runs/workload_streams.rst`` lists.
The own check ``throughput_thresholds_8_10`` runs that target and is listed in signoff/pending;
``make throughput-checks`` itself was not run this time.

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; lane utilization 69.1% of the 188.84 x 154.17 um core, top
                   50.2% of the 851.96 x 596.43 um core, 16 chains of 2,124 or 2,125 flops
                   (each a lane chain and top flops)
router DRC         rfc_top: 0 violations in the router's check from scratch
Vt mix             rfc_lane 12.8% SLVT (6,111 of 47,907 cells), rfc_top 14.9% (18,040 of
                   120,914 cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
bench, five lanes  every run of the list passes in a build of five lanes
scan shift         rfc_top 102,045 bits, none wrong; rfc_lane 8,506 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
================== ==============================================================================

Results in the CI run of 0a0609f
--------------------------------

``.ci/run`` from a fresh clone of 0a0609f with an empty HOME and an empty build folder,
2026-12-25, 65 minutes: the flow rebuilt both final DEFs byte for byte (SHA-1 ``d28acb67`` top,
``736eedae`` lane), and ``make checks`` gave 12 passed, 0 open. The mutant proofs, new in this
run::

    PASS  mutant   9 crossing_position: proof PASS (inductive at frame 46, 46 s); negative FAIL (difference at step 8, 11 s)
    PASS  mutant  29 leaf_epoch: proof PASS (inductive at frame 3, 166 s); negative FAIL (difference at step 1, 3 s)
    PASS  mutant  14 queue_address: proof PASS (the copies merge into one circuit before the search, 1 s); negative FAIL (difference at step 3, 1 s)
    PASS  mutant 104 staging_read: proof PASS (inductive at frame 3, 11 s); negative FAIL (difference at step 3, 6 s)
    PASS  mutant  18 status_reset: proof PASS (inductive at frame 11, 1 s); negative FAIL (difference at step 5, 1 s)
    mutant proofs: 5 passed, 0 failed

The leaf epoch proof took 166 s there, beside a whole sign-off run, and 64 s alone, so the
time-out is 600 s a proof from 1d9b579. The frame at which a proof becomes inductive varies from
run to run (35 and 46 for mutant 9).

Hand-off views
--------------

``scripts/check_views.py`` on the views of lane run 14a and top run 14j, 2026-12-26::

    views rfc_top: netlist 2252 ports, abstract 2252 signal pins, size 851.958 x 596.43 um against die 851.958 x 596.43 um
    views rfc_top: PASS, abstract, three timing models and netlist agree port by port
    views rfc_lane: netlist 833 ports, abstract 833 signal pins, size 189.27 x 154.71 um against die 189.27 x 154.71 um
    views rfc_lane: PASS, abstract, three timing models and netlist agree port by port

On scratch copies of the top's views with the pin ``in_data[440]`` taken out of the abstract
and ``in_ready`` turned to an input in the FF model it failed with both problems named, and
with the TT model removed it failed on the missing file::

    views rfc_top: abstract against netlist: 1 ports missing, such as in_data[440]
    views rfc_top: ff model against netlist: 1 ports of another direction, such as in_ready
    views rfc_top: FAIL, 2 problems

The check compares names, directions and outlines only. The top's timing models are not
compared with timing of its layout.


Results on lane run 15a and top run 15b
---------------------------------------

``make checks`` in the working checkout at 0f843f4 on the layouts of lane run 15a and top run
15b, 2026-12-26, gave 11 passed and one failed: ``mutant_proofs``, whose scripts for the former
survivors 29 and 104 no longer applied to the rewritten lane files (``can't run: mutant.sed
changes nothing``). With the proofs of the new draw's survivors (18a928c), ``make
mutant-proofs`` passed::

    PASS  mutant  10 crossing_position: proof PASS (inductive at frame 45, 35 s); negative FAIL (difference at step 8, 6 s)
    PASS  mutant  14 queue_address: proof PASS (the copies merge into one circuit before the search, 1 s); negative FAIL (difference at step 3, 1 s)
    PASS  mutant 109 status_reduce: proof PASS (inductive at frame 5, 0 s); negative FAIL (difference at step 2, 0 s)
    PASS  mutant  18 status_reset: proof PASS (inductive at frame 11, 1 s); negative FAIL (difference at step 5, 1 s)
    mutant proofs: 4 passed, 0 failed

================== ==============================================================================
Check              Figure
================== ==============================================================================
floorplan          both levels pass; lane utilization 69.4% of the 188.84 x 154.17 um core, 2
                   chains of 4,260 flops; top 50.1% of the 851.96 x 596.43 um core, 16 chains of
                   2,124 or 2,125 flops (each a lane chain and top flops)
router DRC         rfc_top: 0 violations
Vt mix             rfc_lane 13.4% SLVT (6,481 of 48,541 cells), rfc_top 16.2% (18,225 of 112,573
                   cells), against at most 28%
xcheck             986 samples, no unknown control output after the release
bench, five lanes  every run of the list passes in a build of five lanes
scan shift         rfc_top 102,157 bits, none wrong; rfc_lane 8,520 bits, none wrong
equivalence        both levels proved equal to the RTL with ``scan_en`` at 0
views              both levels' abstract, three timing models and netlist agree port by port
                   (``make views-check``)
hierarchy          ``make hierarchy-checks``: flat timing of both levels at SS and FF in both
                   modes and the budget report, no negative context; the top's own paths equal
                   the sign-off's 30 worst of each report
key streams        ``make bench-streams`` at 0f843f4: 11,200 streams, none holds ``in_ready``
                   low outside a commit beat (run record "Workload key streams by lane count and
                   threshold"), 57 minutes on 4 cores
================== ==============================================================================
