rfc_top whole sign-off run
==========================

The first whole run of the sign-off command on the top, on the layout built at commit
d7bffb9 (run k of runs/rfc_top_05_egress_slices.rst, the same figures as run j at
c413e21) with the pending list of bd04363. It was started with ``-j 4`` and nothing
else heavy beside it, after an earlier whole run on the layout of run i was ended by
the machine running out of memory while a layout run and flat timing ran beside it.

The run was stopped after 41 minutes, during its DRC, when the deck's progress showed
that it would not end within the session: it checks the top in 1,032 windows one after
another, and 29 were done after 14 minutes. By then every other check but seven had
reported. Those seven (routing, clocks, sdc, constrained, exceptions, levels, mutants)
were then run on the same layout with ``--only`` and their own output folder. The DRC is
open in signoff/pending with a 'tool:' reason, and the router's own check stands in
(runs/checks.rst, Router DRC of the top). The run wrote no report.json, so the lines
below are from its console output.

Checks that passed::

    PASS  lock         2 of 2        PASS  grid         7 of 7
    PASS  size         2 of 2        PASS  gatesim     24 of 24
    PASS  structure    7 of 7        PASS  power        3 of 3
    PASS  design      14 of 14       PASS  macros       7 of 7
    PASS  bench       15 of 15       PASS  parasitics   3 of 3
    PASS  crossings    5 of 5        PASS  electrical  13 of 13
    PASS  placement    4 of 4        PASS  corners     11 of 11
    PASS  equiv        6 of 6        PASS  lvs          7 of 7
    PASS  rtl          6 of 6        N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3

Misses, each in signoff/pending::

    OPEN  slack   setup/func/SS: -0.29049 ns, u_config_broadcast.source_data[54] to
                  u_config_broadcast.middle_data[246]; 847 of 34913 endpoints miss, by 27.34 ns in all
                  setup/func/TT: -0.05429 ns, the same path; 3 endpoints miss, by 0.08041 ns
    OPEN  ir      drop/VDD: 2.5451 % (at most 1.75), 17.8 mV at load_slew34499 (451.467, 59.67)
                  drop/VSS: 2.4477 % (at most 1.75), 17.1 mV at load_slew27943 (58.644, 69.12)

Every hold check passed, at SS, TT and FF in both modes, as did every output and shift
check. The rest of the run:

The run of those seven checks (``--only routing,clocks,sdc,constrained,exceptions,levels,
mutants``, ``-j 6``) reported::

    PASS  mutants      2 of 2 items passed (1,043 s)

and was stopped after 25 minutes, at the end of the session's time, while it timed the
corners for the other six. Routing, clocks, sdc, constrained, exceptions and levels
therefore have no result on this layout. On the layout of run i (18a2ece), an earlier
``--only slack,electrical,clocks`` run passed clocks. The top's whole sign-off is not
finished, and the next whole run leaves the DRC to the stand-in until the deck can finish.

DRC on the same layout with the sign-off command 1.6d
-----------------------------------------------------

The sign-off command at version 1.6d checks the deck's windows side by side. Its DRC alone
(``--only drc -j 8``, its own output folder) on the layout of d7bffb9 finished in 5,039 s and
passed::

    PASS  drc          3 of 3 items passed, 5039 s
            note: the deck ran on 1032 of the die's 5160 windows; --seed draws others
            note: 733791 markers lie in 15 rules that stock blocks break too, and are not judged

The 'tool:' row ``rfc_top:drc`` was taken out of signoff/pending, and the DRC is part of the
top's whole run again. As the note says, the deck samples a fifth of the die's windows.

Sign-off runs on the layouts of runs m, n and p
-----------------------------------------------

These runs are described in runs/rfc_top_06_eco_setup.rst. The whole run on run n was stopped
after 16 minutes, when its placement check had failed; it is not a whole run. The runs with
``--only`` reported:

============ ========================================= ===========================================
Run          Checks                                    Result
============ ========================================= ===========================================
m            slack, clocks, electrical, ir             setup SS -104.9 ps, 386 ends (-6.6 ns), hold
                                                       met; electrical pass; drop 1.51% VDD and
                                                       1.63% VSS, under 1.75%; clocks fail, port
                                                       skew 56, 57 and 59 ps at SS, TT and FF
n (stopped)  whole run                                 lock, size, bench, structure, design,
                                                       coverage, crossings, equivalence, RTL, grid
                                                       and gate-level simulation pass; placement
                                                       fails on 14 cells in overlapping regions
n            slack, clocks                             setup SS -100.5 ps, 458 ends (-5.5 ns), hold
                                                       met; clocks stopped unreported to start the
                                                       whole run
p            placement, slack, electrical              placement pass; electrical pass; setup SS
                                                       -100.5 ps, 458 ends (-5.5 ns); hold met,
                                                       +3.5 ps
============ ========================================= ===========================================

Run p's setup misses at SS, from its timing tables::

    u_egress_high.eg_data -> u_egress_high_slice.eg_data          106 ends  -77.2 ps  -2.39 ns
    in_data -> u_ingress.port_data                                238 ends  -33.7 ps  -1.07 ns
    u_egress_high_slice.skid_valid -> u_egress_high.entry_select   54 ends  -45.9 ps  -0.72 ns
    u_config_broadcast.source_data -> near_data                     8 ends  -37.9 ps  -0.16 ns
    lane_side_rst_n[3] -> u_split_engine.middle_valid[3]            1 end  -100.5 ps  -0.10 ns

The same tables give the port registers' clock arrivals against the mean of all registers: the
ingress strip at +2.3 ps on average (-28.7 to +16.6 ps at FF), the egress slices at -9.3 ps at SS
and -14.7 ps at FF on average, with the earliest at -44.8 ps at FF, over the 34 ps bound of the
clocks check, which was not run on this layout.

Whole run on run p (4a76b75)
----------------------------

The first whole run of the top that finished: ``signoff run signoff/rfc_top.toml -j 10``
on the layout of run p (runs/rfc_top_06_eco_setup.rst), built at 4a76b75 with the
pending list of 33e0058. From its 15th minute, layout runs of run q with four threads
and small timing scripts ran beside it on other folders. It took 5,656 s, most of it in the DRC (its windows side by side since version 1.6d of the
command). Verdict::

    SIGNOFF FAIL rfc_top (not signed off): 26 passed; failed: clocks, levels;
    open: slack, record; not applicable: frozen, antenna, rebuilt, faults

Lines of its console output::

    PASS  ir           2 of 2 items passed, 1857 s
    OPEN  slack        35 of 36 items passed, 999 s
            fail setup/func/SS: -0.10046 ns (at least 0), lane_side_rst_n[3]$_DFF_P_/QN to
            u_split_engine.middle_valid[3]$_DFF_P_/D; 458 of 35466 endpoints miss, by 5.48 ns in all
    FAIL  clocks       14 of 16 items passed, 2752 s
            fail port_skew/func/TT/clk: 0.039499 ns (at most 0.034),
            u_egress_high_slice.eg_data[355]$_DFF_P_/CLK at 0.5368, mean 0.5763; 107 of 2109 port registers over
            fail port_skew/func/FF/clk: 0.044759 ns (at most 0.034),
            u_egress_high_slice.eg_data[355]$_DFF_P_/CLK at 0.4435, mean 0.4883; 428 of 2109 port registers over
    PASS  lvs          7 of 7 items passed, 3143 s
    PASS  routing      6 of 6 items passed, 4462 s
    PASS  drc          3 of 3 items passed, 5656 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rfc_lane: no run of its own has judged this GDS; see 'signoff help levels'

Every other check passed: lock, size, structure, bench, design, coverage, crossings,
equiv, placement, rtl, gatesim, grid, macros, mutants, parasitics, electrical, power,
corners, exceptions, constrained, sdc and goals. Hold passed at every corner
(+3.5 ps), and the figures line gave ``power_mw=130.62`` and ``cell_area_um2=25431``.

*Slack* is open under the row rfc_top:slack with the same figure as the run with
``--only`` on this layout.

*Clocks.* The port register skew, which failed on run m at 59 ps, came to 39.5 ps at TT
and 44.8 ps at FF, and passed at SS. The ECO hook of run p set the leaves at SS alone,
where port 1's slice stood near the mean, while the same registers came 40 to 45 ps
early at TT and FF. The hook now judges each leaf by the worse of SS and FF (reported in
runs/rfc_top_07_middle_slice.rst). Rebuilt with it from run p's routed database, run s
passed the clocks check at every corner.

*Levels.* The lane's whole run (at 3619d3a) judged a GDS whose header carried the date
of its stream-out. The flow rebuilt the lane's GDS from the same DEF on a later day, so
the top's check found a file that no lane run had judged, although the layout in it was
the same. The GDS merge now writes no dates, and the lane's whole run was made again on
the GDS that it writes (runs/signoff_rfc_lane.rst).

Whole run on run z (79e7e38), stopped
-------------------------------------

``signoff run signoff/rfc_top.toml -j 10`` on run z, started 2026-12-23 23:25. At its 32nd
minute a ``make checks`` in the same build folder rebuilt the ECO and final stages with the
ECO hook that was then in the work tree (run z5), so the files under the run changed while it
read them. It was stopped at 00:13, after 48 minutes, before its DRC, LVS, routing and levels
checks had reported. Until then (on run z, its layout exported at the start)::

    OPEN  slack        fail setup/func/SS: -0.050974 ns, u_clock_reset.u_core_sync.sync_out to
                       slice_low_rst_n; 109 of 36154 endpoints miss, by 0.6367 ns in all
    FAIL  ir           fail drop/VDD: 6.2499 % (at most 1.75), 43.7 mV at g_lane[3].u_lane
                       fail drop/VSS: 5.3891 % (at most 1.75), 37.7 mV at g_lane[7].u_lane
            note: each rfc_lane counts with the 111.6 mW of its own run

and passed lock, size, structure, design, bench, crossings, equiv, coverage, placement, rtl,
gatesim, grid, macros, parasitics, electrical, corners, mutants, power, exceptions, clocks,
constrained and sdc. Its folder is not kept in the repository, and no verdict stands for it.

Whole run on run z5 (f533e7a)
-----------------------------

``signoff run signoff/rfc_top.toml -j 10`` on run z5, the layout that the flow builds at
f533e7a, started 2026-12-24 00:13 with nothing else in that build folder, the pending list
holding the rows for slack and for the static drop. Flat timing and the budget report ran
beside it from its parasitics.
It took 4,606 s (DRC 4,586 s). Verdict::

    SIGNOFF FAIL rfc_top (not signed off): 26 passed; failed: levels; open: ir, slack, record;
    not applicable: frozen, antenna, rebuilt, faults

Lines of its console output::

    OPEN  slack        fail setup/func/SS: -0.034624 ns (at least 0), u_clock_reset.u_core_sync.sync_out
                       to slice_low_rst_n; 148 of 36154 endpoints miss, by 1.033 ns in all
    OPEN  ir           fail drop/VDD: 6.2499 % (at most 1.75), 43.7 mV at g_lane[3].u_lane
                       fail drop/VSS: 5.3891 % (at most 1.75), 37.7 mV at g_lane[7].u_lane
    FAIL  levels       fail rfc_lane: build/signoff/rfc_lane/report.json says PASS, but changed since:
                       rtl/top/rfc_ingress.sv, rtl/top/rfc_egress_merge.sv, rtl/top/rfc_egress_slice.sv
    PASS  drc          3 of 3 items passed, 4586 s (1,032 of 5,160 windows)
    PASS  lvs, clocks (16 of 16), routing, electrical, corners, power, gatesim, equiv, mutants
    figures: power_mw=1020.8 setup_slack_ns=-0.034624 hold_slack_ns=0.002481 synth_cells=65097

The lane's whole run had been made before the top's RTL changed, and its workload runs
through the top's RTL. It was made again with ``--record`` (``SIGNOFF PASS rfc_lane: 27
passed``, the recorded figures unchanged), and ``--only levels`` on the top then passed.
Flat timing of both levels on sign-off's parasitics gave -34.6 ps at SS (TNS -1.08 ns),
hold met at SS and FF in both modes, and one lane port context at -6.2 ps
(runs/budget_report.rst).

Whole runs on runs 09f and 09i (stopped) and 09m
------------------------------------------------

The runs on runs 09f and 09i were stopped before their DRC ended; their figures are in
runs/rfc_top_09_grid_reset_eco.rst. A first start on run 09m stopped within two minutes when the
disk filled (every check then ended in an error); after space was made it ran again.

``signoff run signoff/rfc_top.toml -j 12`` on run 09m, the layout that the flow builds at 7af2d76
(built in a folder of its own at 8 threads and linked as the build folder), started 2026-12-24
07:32 and took 3,832 s (DRC 3,805 s). The own checks and flat timing ran beside it. Verdict::

    SIGNOFF FAIL rfc_top (not signed off): 25 passed; failed: ir, drc, clocks; open: slack, record;
    not applicable: frozen, antenna, rebuilt, faults

Lines of its console output::

    OPEN  slack   fail setup/func/SS: -0.007991 ns (at least 0), u_split_engine.middle_valid[2] to
                  u_split_engine.grant[7]; 5 of 36154 endpoints miss, by 0.01031 ns in all
    FAIL  ir      fail pending/*: nothing fails under the pending row rfc_top:ir: remove the row
                  (VDD 1.22 %, 8.55 mV; VSS 1.12 %, 7.87 mV)
    FAIL  clocks  fail port_skew/func/SS/clk: 0.034996 ns (at most 0.034),
                  u_egress_high_slice.eg_data[217] at 0.7006, mean 0.6657; 18 of 2109 port
                  registers over
    FAIL  drc     fail rule/M9.W.5: 85 of 'Max. width of M9 : 2000nm' at (25.00, 298.21) and 84
                  more; stock blocks have none
    PASS  lvs, levels, routing, electrical, corners, power, gatesim, equiv, mutants, sdc, grid
    figures: power_mw=1022.4 setup_slack_ns=-0.007991 hold_slack_ns=0.008221 synth_cells=65097

The pending row for the drop was taken out after the run; rows for port skew and for the M9
width were added. Flat timing on the flow's parasitics read -31.0 ps at SS on 825 ends (worst
``in_data[948]``), hold met at SS and FF in both modes.

Whole run on run 09n: SIGNOFF PASS
----------------------------------

``signoff run signoff/rfc_top.toml -j 12 --record`` on run 09n, the layout that the flow builds
at 332dbab (built in the folder that the build folder links to, at 7 and 8 threads), started
2026-12-24 14:10 and took 3,637 s (DRC 3,629 s). Before it, the pending rows for slack, clocks,
DRC and record were taken out. The own checks and flat timing ran beside it. Verdict::

    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of its console output::

    PASS  slack   36 of 36 items passed
    PASS  clocks  16 of 16 items passed
    PASS  ir      2 of 2 items passed (VDD 1.25 %, 8.72 mV; VSS 1.15 %, 8.02 mV)
    PASS  drc     3 of 3 items passed
                  note: the deck ran on 1032 of the die's 5160 windows; --seed draws others
                  note: 1133672 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs     7 of 7 items passed
                  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
                  pins, and no device was extracted
    N/A   record  17 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.002009 hold_slack_ns=0.008253 power_mw=1022.1 synth_cells=65097

From its report: setup at SS +2.0 ps, at TT +94.0 ps, at FF +140.4 ps; hold at FF +10.3 ps in
mode func and +8.3 ps in mode shift, at TT +22.6 and +13.1 ps, at SS +47.7 and +21.3 ps. Port
skew of ``clk`` at SS 24.7 ps (``u_egress_low_slice.eg_data[31]``, mean 666.0 ps), at TT
19.0 ps, at FF 17.5 ps, against 34 ps, none of 2,109 port registers over; ``axil_clk`` 14.0 ps
against 68. Clock slew 38.2 ps at TT. 129,700 placed cells, 50.4% utilization.

Flat timing of the top on the flow's parasitics (``scripts/flat_timing.tcl``, run by hand with its
outputs in a scratch folder) read setup -28.7 ps at SS in mode func (TNS -11.5 ns, worst
``in_data[727]``), +209.8 ps in mode shift, and hold +36.5 and +21.5 ps at SS, +11.0 and +8.6 ps
at FF (func, shift). The lane port budget report was not made again.

Whole run on top run 12b (fe870ce)
----------------------------------

Top run 12b is the layout of the closure across both levels (runs/rfc_top_12_closure.rst), built
at fe870ce in the build folder to which ``build`` links, on lane run 11b's views. The whole run
was made at 4cd1464 (2026-12-24, ``-j 10``, ``--record``, about 57 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       (port skew 15.2 ps at SS, 16.1 ps at TT, 19.8 ps at FF; at most 34)
    PASS  ir           drop/VDD: 0.97486 % (at most 1.75), drop/VSS: 1.1083 %
    PASS  drc          the deck ran on 1032 of the die's 5160 windows
    PASS  lvs          7 of 7 items passed
    FAIL  levels       0 of 1 items passed
            fail rfc_lane: build/signoff/rfc_lane/report.json says PASS, but changed since: rtl/top/rfc_split_engine.sv
    SIGNOFF FAIL rfc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +3.7 ps (``in_data[442]`` into its port register), at TT +83.8 ps and at FF
+123.8 ps; hold is +4.9 ps at FF in both modes (lane 2's ``ln_data[506]`` into port 0's
merge), and power 1,003 mW on the workload run at TT. The only miss is ``levels``: the lane's
report of 18:23 (lane run 11b, ``SIGNOFF PASS rfc_lane: 28 passed``) predates the split
engine's pick register, and the lane's bench runs through the top, so the lane's whole run has
to be made again before the top's. No pending row was written for it; the release run makes
both in that order.

Whole run on top run 13d (3c2c50d)
----------------------------------

Top run 13d is the layout after the repairs of the AXI4-Lite register file and the lane's
line queue (runs/rfc_top_13_repair.rst), built by the flow of 3c2c50d on a build folder that
started empty, on lane run 12a's views. The lane's whole run came first (runs/signoff_rfc_lane.rst).
The top's whole run was made at a103c53, which changed documents and make targets only
(2026-12-25, ``-j 12``, ``--record``, 5,493 s, most of it DRC)::

    PASS  slack        36 of 36 items passed, 878 s
    PASS  ir           2 of 2 items passed, 2116 s
    PASS  clocks       16 of 16 items passed, 2642 s
    PASS  lvs          7 of 7 items passed, 3401 s
    PASS  drc          3 of 3 items passed, 5493 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ================ ================
Figure                           Run 12b          Run 13d
================================ ================ ================
Setup at SS (ps)                 +3.7             +9.3 (``in_data[625]``)
Setup at TT, FF (ps)             +83.8, +123.8    +102.4, +148.3
Hold at FF, func and shift (ps)  +4.9, +4.9       +6.2, +5.2
Port skew of ``clk`` SS/TT/FF    15.2/16.1/19.8   28.7/28.9/29.9 (at most 34)
Static drop VDD / VSS            0.97 / 1.11%     1.02 / 1.24%
Power on the workload (mW)       1,003            1,004.9
Cells after synthesis            63,870           63,812
Cells placed                     111,101          109,923
================================ ================ ================

The worst hold in mode func is ``eg0_ready`` into port 0's bit-group gate 8, and the largest
port skew is port 0's slice (``eg_data[524]``, 670.7 ps at SS against a mean of 642.0 ps). The
mutant check passed with survivors noted in the lane's status logic (``lane_side_rst_n[0]``
stuck at 1 in ``u_lane_status``) and in lane 0's configuration copy (``bc_valid`` stuck at 1
for ``base_q``), which no run yet tells apart.

Whole run on top run 14j (2a62f84)
----------------------------------

Top run 14j is the layout after the egress merges' change to a fullest-first pop order
(runs/rfc_top_14_balance.rst), on lane run 14a's views; a second clone of the repository built it
with the same flow, and its build was then taken into the working build folder, where every
stage read as unchanged. The lane's whole run came first (runs/signoff_rfc_lane.rst, at
f76de58). The top's whole run was made at 1a28eb1 (2026-12-25, ``-j 10``, ``--record``,
about 5,000 s, most of it DRC, with a fresh-clone CI run beside it in its last 40 minutes)::

    PASS  bench        15 of 15 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 677 s
    PASS  slack        36 of 36 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  clocks       16 of 16 items passed, 2283 s
    PASS  lvs          7 of 7 items passed, 2919 s
    PASS  drc          3 of 3 items passed, 4962 s
            note: the deck ran on 1032 of the die's 5160 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail rfc_lane: build/signoff/rfc_lane/report.json says PASS, but changed since:
            rtl/top/rfc_egress_merge.sv
    SIGNOFF FAIL rfc_top (not signed off): 28 passed; failed: levels; not applicable: frozen,
    antenna, rebuilt, faults, record

The lane's design names the top's RTL for its bench, and the merge changed twice after the
lane's whole run (f34bc30 and 1cfdce6), so the lane's report no longer stood for
the sources. The lane's whole run was made again (runs/signoff_rfc_lane.rst, its last section), and
the top's levels check, run alone after it (``--only levels``, its own output folder), passed::

    PASS  levels       1 of 1 items passed, 18 s

A second whole run of the top did not fit in the session, so the top is not signed off in one
whole run at these sources: its whole run failed levels alone, and levels passed alone after the
lane's run.

================================ ================ ================
Figure                           Run 13d          Run 14j
================================ ================ ================
Setup at SS (ps)                 +9.3             +7.8 (``in_data[454]``)
Setup at TT, FF (ps)             +102.4, +148.3   +95.5, +142.0
Hold at FF, func and shift (ps)  +6.2, +5.2       +3.7, +3.7 (``in_data[440]``)
Port skew of ``clk``             29.9 at FF       within 34 ps (clocks passed)
Static drop VDD / VSS            1.02 / 1.24%     1.03 / 1.11%
Power on the workload (mW)       1,004.9          1,006.6
Cells after synthesis            63,812           65,504
Cells placed                     109,923          120,895
================================ ================ ================

The mutant check passed with survivors in ``u_lane_status`` (``lane_side_rst_n[0]`` stuck at 1),
lane 0's configuration copy (``bc_valid`` stuck at 1 for ``base_q``), lane 7's crossing position,
lane 2's queue address register and lane 5's staging access, none yet told apart by a run. The
port skew's figures were not printed by this run, and were not read otherwise.

Whole run at b27917f
--------------------

The whole run was made again on the same layout (run 14j) at b27917f, whose changes since
1a28eb1 are run records and the README, with the lane's second report in place, 2026-12-25
(``signoff run signoff/rfc_top.toml -j 10 --record``, 92 minutes)::

    PASS  mutants      2 of 2 items passed, 898 s
    PASS  slack        36 of 36 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1998 s
    PASS  routing      6 of 6 items passed, 4878 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the run above (setup +7.8 ps at SS, hold +3.7 ps at FF, 1,006.6 mW), so
``runs/signoff.csv`` did not change. The mutant check named the same five survivors.

Whole run at 0a0609f
--------------------

After the testbench's flush check (0f8bef7) and the lane's whole run at 0a0609f, the top's whole
run was made again on run 14j. A first attempt at 23:06 beside a CI run from a fresh clone was
ended by the kernel's out-of-memory killer (a sign-off process of 31 GB) during DRC, with no
verdict; the CI run finished and passed. The run made alone afterwards, 2026-12-26
(``signoff run signoff/rfc_top.toml -j 10 --record``, 110 minutes)::

    PASS  mutants      2 of 2 items passed, 823 s
    PASS  slack        36 of 36 items passed, 940 s
    PASS  lvs          7 of 7 items passed, 3886 s
    PASS  routing      6 of 6 items passed, 5827 s
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are those of the runs above, and ``runs/signoff.csv`` did not change. The mutant
check named the same five survivors; 9, 14, 18 and 104 are proved to change no output by
``make mutant-proofs`` (``tests/mutants/README.rst``), and 97 (lane 0's ``bc_valid`` for
``base_q``) has no proof.


Top run 15b (2026-12-26)
------------------------

The lanes hold one or two staged tuples of a split leaf (run record "Run 15: held partial
lines"), so the top was laid out again on lane run 15a, and the flow gained a fourth ECO round
(4ab3cc1). Whole run alone, after the lane's whole run, at 0f843f4 with ``--record`` in the
working checkout (``signoff run signoff/rfc_top.toml -j 10 --record``, 101 minutes)::

    PASS  mutants      2 of 2 items passed, 867 s
    PASS  power        3 of 3 items passed, 953 s
    PASS  slack        36 of 36 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 2036 s
    PASS  lvs          7 of 7 items passed, 3542 s
    PASS  routing      6 of 6 items passed, 5067 s
    PASS  drc          3 of 3 items passed, 5811 s
            note: the deck ran on 1032 of the die's 5160 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================= ================ ================
Figure                                    Run 14j          Run 15b
========================================= ================ ================
Setup at SS, worst end                    +7.8 ps          +4.7 ps (``in_data[333]``)
Setup at TT and FF                        +95.5, +142.0 ps +90.2, +133.6 ps
Hold at FF, both modes                    +3.7 ps          +1.6 ps (``in_data[376]``)
Port register skew                        within 34 ps     31.6 ps
Power on the workload (TT)                1,006.6 mW       1,000.9 mW
Static drop VDD / VSS                     1.03 / 1.11%     1.08 / 1.12%
Cells placed                              120,914          112,573
========================================= ================ ================

The mutant check named five survivors: 10, 14, 18 and 109 are proved to change no output by
``make mutant-proofs`` (``tests/mutants/README.rst``), and 97 (lane 0's ``bc_valid`` for
``base_q``) has no proof. The worst ends at SS and FF are ingress inputs, as before, whose hold
buffers at FF leave a narrow window for setup at SS.
