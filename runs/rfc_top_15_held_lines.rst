Run 15: held partial lines
==========================

With eight lanes, some random key streams at split thresholds 9, 10 and 13 held ``in_ready``
low outside the commit beats. The lane now holds one or two staged tuples of a split leaf until
the leaf's next tuple in that lane (the specification, Split engine and the commit beat), and
both levels were laid out again as lane run 15a and top run 15a.

Cause
-----

Workload streams of the RTL at 4688695, 200 seeds (101 to 300) a threshold, window of 4,206
cycles (``+test=workload +commit_beats_only``):

========= ======================= ======================= ==========================
Threshold Eight lanes, failed     Seven lanes, failed     Worst stream (eight lanes)
========= ======================= ======================= ==========================
8         0                       0
9         45                      25                      seed 219: 41 beats, 0.98987
10        7                       1                       seed 289: 25 beats, 0.99366
11, 12    0                       0
13        8                       3                       seed 120: 11 beats, 0.99718
14 to 16  0                       0
========= ======================= ======================= ==========================

A monitor bound to ``rfc_top`` in a scratch simulation build (summing ``ln_level`` of each
port's lanes every cycle; it is not part of the repository) showed where the lines waited. With
seed 219 at threshold 9, the first wave of commits (about 500 to 1,100 cycles after ingress
opened) raised the two ports to 62 and 77 lines, which drained to nothing by cycle 1,400. The
second wave, among the 256 leaves of level 1, raised port 0 from 20 lines at cycle 1,700 to 158
at cycle 2,600, with 167 commits in between, and a queue reached 44. Port 0 sent 2.56 partial
lines per commit in that stretch and lost 1.34 slots per commit to them, while a commit beat
frees one. The staged tuples that pay for the rest (the specification, Throughput) grow back
only as the split leaves take tuples, one a lane every 512 cycles for a leaf of level 2. The
threshold decides the fill at the crossing: a leaf born at a commit closes lines at 4, 8 and
12 tuples, so at 9 and 13 the crossing lane holds one tuple and at 10 two, the costly cases,
while at 8, 12 and 16 it holds none.

Fix
---

A commit holds one or two staged tuples of the split leaf in their slots, and the leaf's next
tuple in that lane sends them as a partial line with their epoch, while it takes the next free
slot. Three staged tuples still leave at the commit. The record gains a held bit (31) and a base
slot (30:29), and the staging reads a leaf's tuples from its base slot on, mod 3. A partial line
then takes its slot when the leaf's staging starts to grow again. The change is in
``rfc_leaf_state`` and ``rfc_staging``; no port, macro or top unit changed.

Peak lines in a port's four queues within the window (eight lanes), from the same monitor:

========= ====== ================== ==================
Threshold Seed   4688695: port 0/1  held: port 0/1
========= ====== ================== ==================
9         219    174 / 134          84 / 53
9         289    174 / 160          77 / 34
10        289    170 / 129          46 / 33
13        120    167 / 140          37 / 32
16        101    88 / 83            32 / 39
20        101    74 / 61            33 / 39
44        101    46 / 44            27 / 26
========= ====== ================== ==================

The deepest lane queue in these runs went from 38 to 46 lines to 11 to 24. The ports idle more
often before and between the waves (port 0 of seed 219: 328 idle cycles with lines queued
against 266), since the queues are empty when commit beats free slots, and the held lines that
are still waiting when the pool is empty stay as a backlog. In windows of 20,006 cycles the
backlog of a port after the last commit, sampled every 4,000 cycles from cycle 8,000, stood at
17 to 89 lines (thresholds 9, 10 and 13, seed 219), against 6 to 51 before.

Streams of the held design (working checkout of 2026-12-26 with the RTL as committed), seeds 101
to 300, window of 4,206 cycles: no stream fails at thresholds 4, 6 to 16, 20 and 44, with five,
six, seven or eight lanes. At threshold 2 every stream reports that its window holds no commit,
since the pool is used up before the window opens. With a window of 20,006 cycles, 40 streams a
threshold at 8 to 16, 20 and 28, with seven and eight lanes, no stream fails. The workload run at
44, 20 and 8 gives 1.000 with 118, 199 and 254 commits in the window, as before. The table of
``make bench-streams`` at the sign-off commit is the run record "Workload key streams by lane
count and threshold".

The testbench judges the window alone. A second scratch monitor counted the cycles with
``any_queue_high`` from the cycle in which ``in_ready`` first rose to the window's end, so the
first 1,200 cycles too: at thresholds 2 to 10, 60 eight-lane streams each (seeds 101 to 160,
540 streams, working checkout at 62b1caa), no queue reached its high level in any cycle.

Layout
------

Both levels were built from synthesis with the flow as it stood, on the same floorplans, budget
file and settings. Slacks are in ps, setup at SS and hold at FF, from the flow's final report on
the extraction that sign-off reads, unless marked as sign-off.

============ ======== ========= ========= ======== ===== ========= ===============================
Run          Cells    Setup     Hold      GRT      DRC   Final DEF Note
                                          overflow
============ ======== ========= ========= ======== ===== ========= ===============================
lane 14a     47,656   -0.3      -2.8      -        0     736eedae  before the hold; sign-off
                                                                   +19.3 and +10.3
lane 15a     48,290   +5.1      +5.1      35       0     b9122bd6  sign-off +5.1 and +9.7
top 14j      120,895  +7.9      +3.3      425      0     d28acb67  before the hold
top 15a      112,550  -6.3      +1.5      560      0               three ECO rounds
top 15b      112,554  +3.6      +1.6      560      0     ea138f83  four ECO rounds
============ ======== ========= ========= ======== ===== ========= ===============================

The lane's worst setup path is in the base hash (``u_config.base_q[37]`` to
``u_hash.g_slice[0].sum_q[38]``), which the change did not touch. The top netlist is the
same as before apart from the lanes' timing models, which steered the placer to another draw.
In top run 15a the third ECO round's hold repair added two buffers to ``in_data[510]``, which
met setup on their estimated wires but missed by 6.3 ps once routed, the only failing end (five
hold buffers between the input buffer and the ingress register)::

         1    1.5   16.9    3.0  989.4 v in_data[510] (in)
         1    1.0   16.0   40.5 1269.5 v hold80142/Y (BUFx4_ASAP7_75t_R)
                    16.0    0.1 1269.6 v u_ingress.port_data[510]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                -1269.6   data arrival time
                                  -6.3   slack (VIOLATED)

The last round's own steps (capture clock delay, hold buffer bypass, faster hold buffers) saw
no failing end before its routing, so the flow now takes a fourth round on the third round's
routed and extracted layout (``ECO_ROUNDS_rfc_top = 4``). Run 15b is run 15a with that round;
it ends at +3.6 ps of setup and +1.6 ps of hold in the flow's report. The sign-off preview of
run 15b (slack, clocks and electrical checks alone, ``--only``) read setup +4.7 ps and hold
+1.6 ps.

The whole sign-off runs, the lane's first (``--record``, at 0f843f4, run records "rfc_lane
whole sign-off runs" and "rfc_top whole sign-off run")::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ============== ==============
Figure (sign-off)            Lane run 15a   Top run 15b
============================ ============== ==============
Setup at SS                  +5.1 ps        +4.7 ps
Hold at FF                   +9.7 ps        +1.6 ps
Power on the workload (TT)   109.81 mW      1,000.9 mW
Worst static drop            0.63%          1.12%
============================ ============== ==============

The lane's draw of mutants left no survivor. No earlier ECO script or metal patch became
unneeded: both levels are built by the same scripted flow, whose ECO steps act only on failing
ends.

Not checked
-----------

The peak and idle figures come from the scratch monitor only. Keys crafted to leave one tuple of
every split leaf in every lane are not simulated.
