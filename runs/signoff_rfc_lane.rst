rfc_lane whole sign-off runs
============================

Each row is one whole run of the sign-off command on the lane, in the order they were
made. Between runs the flow was rerun from the stage that changed.

=========== ======== ================================================================ ===============
Run         Commit   Misses                                                           Verdict
=========== ======== ================================================================ ===============
A (21:13)   9790d96  mutants 23 of 30, drc M4.S.2 178 markers, ir 1.02% VDD and      FAIL
                     1.29% VSS, record, and every pending row written before layout
B (22:43)   d7f3af3  record                                                           OPEN
C (23:03)   48e914a  the pending row of the record, once the record was written       FAIL
D (23:21)   96c9f32  none                                                             PASS
E (00:38)   3619d3a  none (layout rebuilt by the flow of that commit, the same as D's)  PASS
=========== ======== ================================================================ ===============

Run A
-----

The first whole run came after the first routed lane. Slack, clocks, electrical, gate
simulation, equivalence, LVS and routing passed at once::

    FAIL  mutants      all: 76.667 % (at least 85), 23 of 30 caught
    OPEN  drc          rule/M4.S.2: 178 of 'Min. horizontal spacing between M4 : 40nm'
    OPEN  ir           drop/VDD: 1.0201 % (at most 0.75), drop/VSS: 1.292 %

The mutant survivors were low partial-product bits of the multiply-shift units, which
random keys almost never carry to bit 63, the queue-high level, the crossing compare of
a forwarded word and the staging of partial lines. The bench gained carry-chain keys,
an exact check of the crossing-to-commit distance in every lane, the exact stop of
ingress at the queue threshold, and zero positions past a line's count. The spacing
markers were the kit memories' LEF pins streamed as metal (lane run 09), and the drop
came from rail ends beside the macros fed from one side (lane run 10).

Runs B to D
-----------

================= ============ ============ ============
Figure            Run A        Run B        Run C
================= ============ ============ ============
Setup slack (ps)  +31.3        +29.2        +29.2
Hold slack (ps)   +9.7         +8.9         +8.9
Drop VDD / VSS    1.02 / 1.29% 0.59 / 0.45% 0.59 / 0.45%
DRC judged        178          0            0
Mutants (all)     23 of 30     29 of 30     29 of 30
Power (mW)        107.1        108.4        108.4
================= ============ ============ ============

Run C was made with ``--record`` and wrote ``runs/signoff.csv``. Its only miss was the
pending row of the record, which had nothing left under it and was removed.

Run D
-----

Run D, on the same layout after the record was committed, gave
``SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
goals, faults``. Its whole output is kept in ``runs/rfc_lane_signoff_pass.txt``. The
lane's figures in the README come from it: setup +29.2 ps at SS, hold +8.9 ps at FF,
108.4 mW on the workload, 7,351 um2 of cells on a 29,113 um2 core, drop 0.59% on VDD
and 0.45% on VSS, 29 of 30 mutants and 19 of 20 control mutants caught.

Not judged by these runs: antenna (the kit has no antenna rules), flat timing of the
lane inside the top, and the lane's Liberty against its layout.

Run E
-----

The lane was run again whole on the next day's flow, whose global route goes on past
congestion. The flow rebuilt the lane's DEF, netlist, parasitics and views bit for bit,
and the run gave D's figures (28 passed, setup +29.2 ps, hold +8.9 ps, 108.39 mW). The
flow of the last commit rebuilds the same files again. After the top's RTL changes of
that day, the lane's function checks were run once more (lock, design, bench, coverage,
mutants): all pass, 29 of 30 and 19 of 20 mutants caught, 100% of lines and 99.2% of
branches.

Run F
-----

The top's whole run on run p failed its levels check, because the lane's GDS had been
streamed again on a later day and carried a new date in its header. The GDS merge now
writes no dates (ddd0a7e), and the lane was run whole on the GDS that it writes, with the
same DEF, netlist and views as runs D and E. The first run gave ``SIGNOFF FAIL rfc_lane:
27 passed; failed: record``::

    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 111.56, recorded as 108.39 (within 2.17)

The lane's power is taken from the top's workload run, and the top's RTL had changed
since the record (384dbd5: a third broadcast register per lane and a register on the
egress idle flags), which moves the lanes' activity. The run was made again with
``--record``, and gave ``SIGNOFF PASS rfc_lane: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record`` with setup +29.2 ps, hold +8.9 ps and
111.56 mW. That run's folder is the one that the top's levels check reads. A run without
``--record`` after the new figures were committed was not made.

Run on a new machine (2026-12-23)
---------------------------------

The build folder started empty on a new machine. The flow rebuilt the lane, its GDS came out
bit for bit (sha256 359724262c41…), and its whole run without ``--record`` gave ``SIGNOFF PASS
rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults`` with
setup +29.2 ps, hold +8.9 ps and 111.56 mW, the recorded figures. Its workload ran through
the top's RTL as it stood before this session's changes to the egress merges, slices and
ingress (9ae2d6a); the top's levels check of run z5 reads this run.

After the top's RTL changed (9ae2d6a), the top's levels check refused that run. The lane was
run whole again with ``--record`` on 2026-12-24: ``SIGNOFF PASS rfc_lane: 27 passed``, and
runs/signoff.csv came out unchanged (111.56 mW).

Lane run 12a (2026-12-25)
-------------------------

The line queue's high level went from 40 to 44 (209ae84), and the lane was laid out again (lane
run 12a, DEF SHA-1 ``d8398a52``). Its whole run with ``--record`` at 3c2c50d, on a build folder
that started empty, gave ``SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed, 295 s
    PASS  bench        15 of 15 items passed, 726 s
    PASS  coverage     3 of 3 items passed, 739 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  gatesim      24 of 24 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1075 s

================================ ============ ============
Figure                           Run 11b      Run 12a
================================ ============ ============
Setup slack at SS (ps)           +23.2        +11.6
Hold slack at FF (ps)            +8.5         +9.8
Power on the workload (mW)       110.05       110.25
Static drop VDD / VSS            0.63 / 0.58% 0.59 / 0.53%
Cells after synthesis            37,630       37,692
Cells placed                                  47,634
Lines and branches covered                    100%, 99.2%
Mutants caught (all, control)                 100%, 95%
================================ ============ ============

The bench now holds the streams run and the carry keys inside the random run (12 runs, 16.8 s
of simulation). runs/signoff.csv took the new figures.

Lane run 14a (2026-12-25)
-------------------------

The lane gained the ``ln_level`` port, its line queue's count for the egress merge's fullest-first
order (8199e0c), and was laid out again (lane run 14a, flow of e8d82a9, DEF SHA-1 ``736eedae``).
Its whole run with ``--record`` at f76de58 gave ``SIGNOFF PASS rfc_lane: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed, 342 s
    PASS  bench        15 of 15 items passed, 902 s
    PASS  coverage     3 of 3 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  gatesim      24 of 24 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 1367 s
    PASS  mutants      2 of 2 items passed, 1481 s
            note: survivor 109 (control): rtl/lane/rfc_lane_monitor.sv:33: '!pipeline_active' stuck at 1
            in '!clear_active && !pipeline_active', in the logic of u_monitor.st_idle

================================ ============ ============
Figure                           Run 12a      Run 14a
================================ ============ ============
Setup slack at SS (ps)           +11.6        +19.3
Hold slack at FF (ps)            +9.8         +10.3
Power on the workload (mW)       110.25       110.54
Static drop VDD / VSS            0.59 / 0.53% 0.60 / 0.50%
Cells after synthesis            37,692       37,021
Cells placed                     47,634       47,656
================================ ============ ============

The bench was the testbench of f76de58, before the balance, wait-bound and five-lane work,
which came later. The flow's final report read -0.3 ps of setup on ``ln_data[153]`` and -2.8 ps
of hold where the sign-off read +19.3 and +10.3 ps; the cause of that difference was not looked
into.

The top's whole run on top run 14j failed its levels check only, because the lane's report
predated two changes of the egress merge, whose RTL the lane's bench reads. The lane's whole run
was made again with ``--record`` at f56eb2e, on the same layout and with the testbench of
7e09c38 (balance, wait-bound and five-lane work), and gave ``SIGNOFF PASS rfc_lane: 28 passed``
with the same figures (setup +19.3 ps, hold +10.3 ps, 110.54 mW) and the same mutant survivor
(109, the lane monitor's ``st_idle``). The top's levels check, run alone after it with its own
output folder, passed.

Whole run at 0a0609f
--------------------

The testbench gained a check that ``in_ready`` first rises after a flush only once every tuple
accepted before it has left the egress, and a pool case with one tuple of leaf 511 in one lane
(0f8bef7), which catch the lane monitor's ``st_idle`` mutant (109). The whole run on the same
layout (run 14a) at 0a0609f, 2026-12-25 (``signoff run signoff/rfc_lane.toml -j 10 --record``,
19 minutes)::

    PASS  bench        15 of 15 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 642 s
            note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's
            idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 99. ...
    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No mutant survived. The figures are those above (setup +19.3 ps, hold +10.3 ps, 110.54 mW), and
``runs/signoff.csv`` did not change.


Lane run 15a (2026-12-26)
-------------------------

A commit now holds one or two staged tuples of the split leaf (run record "Run 15: held partial
lines"), which changed ``rfc_leaf_state`` and ``rfc_staging``, so the lane was laid out again
from synthesis with the same flow and budget file. Whole run at 0f843f4 with ``--record`` in
the working checkout (``signoff run signoff/rfc_lane.toml -j 10 --record``, 16 minutes)::

    PASS  slack        36 of 36 items passed, 107 s
    PASS  bench        15 of 15 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 820 s
            note: all: set aside by rule, without proof, and redrawn: 8. ...
            note: control: set aside by rule, without proof, and redrawn: 101. ...
    PASS  ir           2 of 2 items passed, 950 s
    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No mutant of the draw survived (lines 100%, branches 98.5%, mutants 100% in both draws).

================================ ============ ============
Figure                           Run 14a      Run 15a
================================ ============ ============
Setup slack at SS (ps)           +19.3        +5.1
Hold slack at FF (ps)            +10.3        +9.7
Power on the workload (mW)       110.54       109.81
Static drop, worst rail          0.60%        0.63% (4.4 mV)
Cells after synthesis            37,021       38,408
Cells placed                     47,656       48,541
RTL simulation of the bench (s)               34.3
================================ ============ ============

The setup margin fell from +19.3 to +5.1 ps. The flow's final report reads +5.1 ps on a path of
the base hash (``u_config.base_q[37]`` to ``u_hash.g_slice[0].sum_q[38]``), which the hold
did not change, so the lower figure comes from the new placement rather than from the line
assembly's wider select. The bench's runs take 34 s together against the sign-off command's
guide of 40 s.
