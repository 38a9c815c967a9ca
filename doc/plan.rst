Tamworth-RFC specification
==========================

Tamworth-RFC is the hash-repartitioning exchange engine of one HBM stack. It takes
one 128-bit tuple (a 64-bit key and a 64-bit payload) per lane and cycle on eight
lanes, sends every tuple to one of 512 leaves through a split map, packs the tuples
of a leaf four at a time into 512-bit lines and sends the lines out on two 536-bit
egress ports. The map grows while traffic runs. When a leaf has taken more tuples
than the threshold, the split engine moves half of its keys to a new leaf, and every
lane applies the new map entry at one common ingress beat.

The engine is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies of one
hardened lane partition, ``rfc_lane``, and a top, ``rfc_top``. The number of lanes is
the parameter ``LANES`` of ``rfc_top`` (8 as planned, 5 to 8 accepted, throughput
scales with it). Ports, the egress word and the registers are specified in the
interface document. This document covers the design, its floorplan and its clocking.

Units
-----

The top contains the ingress pipeline, the split engine, the two egress merges, the
AXI4-Lite register file, the clock divider with the reset synchronizers, and the scan
chain ends. The ingress pipeline carries every beat through exactly three register
stages (the input register at the port and two more) to every lane, so a beat number
means the same cycle in every lane. The input register takes the pins as they are, and
the second stage puts a mark into the data field of an empty beat. ``in_ready`` is one registered signal for the
whole beat, so it stalls all lanes at once.

A lane hashes the key into one of 128 base partitions, reads the partition's map
entry, rehashes with the seeds recorded in the entry to pick the leaf, updates the
leaf's state, stages the tuple and builds lines. The lane never stalls inside. Its
pipeline is shown below. The same stages carry the two marks that the top puts into
empty beats: the commit mark, which applies a split, and the flush step, which
empties one leaf.

============ ====================================================== =====================================================
Stage        Tuple                                                  Commit mark or flush step
============ ====================================================== =====================================================
L0           input register: tuple, valid and marks                 same
L1 and L2    base hash ``p = (base * key mod 2^64) >> 57``, carry   carried
             save
L3           final add of the base hash, map address registers      commit: map write registers
L4           map read at ``p`` (single-port 128x64)                 commit writes the new entry at its partition instead
                                                                    of the read
L5           entry decode and seed select                           carried
L6 and L7    three rehash bits, bit 63 of ``seed * key mod 2^64``,  carried
             for ``seed1``, ``seed2_left`` and ``seed2_right``,
             carry save
L8           final add of the rehash and leaf select, 9-bit leaf    leaf taken from the mark's data
             id, leaf-state read registers
L9           record update, line decision, crossing detect          flush step: partial line if fill > 0, clears fill
                                                                    and held, sets or clears started (Line length);
                                                                    commit: holds or sends
                                                                    the staged tuples, clears the running count, sets
                                                                    started, steps the lane's epoch counter
L10          report register, staging write of the next free slot,  read of the staged slots
             read of the staged slots for a line, or both
L11          line assembly                                          partial line assembly
L12          line queue write                                       same
============ ====================================================== =====================================================

Besides the pipeline, the lane's status unit ``rfc_lane_monitor`` clears the map and
the leaf state after a reset and drives ``st_busy`` and ``st_idle``. At the top,
``rfc_lane_status`` takes the status of every lane through three register stages.

The map entry, the leaf select rule, the split rule and the seed rule are given bit
by bit in the interface document. Every entry starts as leaf ``p`` with no splits.
A split at level 0 sets ``split1``, a split at level 1 sets one of the level-2 flags,
and a level-2 leaf is never split again. Leaves are never freed, so 128 partitions
of four leaves fill the 512 leaves exactly.

Memories
--------

Each lane holds 11 macros of four kinds, 88 in the engine. Each macro sits behind a
wrapper (``rfc_sram_*``) whose instance names are used by the layout scripts.

============ ======================= ============== ======== ============== =============================
Use          Macro                   Size (um)      Per lane Area (um2)     Instances
============ ======================= ============== ======== ============== =============================
Split map    ``fakeram7_128x64``     16.72 x 21.60  1        361            ``u_map``
Leaf state   ``fakeregfile_128x64``  8.36 x 33.60   2        562            ``u_leaf_0``, ``u_leaf_1``
Staging      ``fakeram_256x128``     16.72 x 84.00  6        8,427          ``u_stage_0`` to ``u_stage_5``
Line queue   ``fakeram7_64x256``     33.25 x 46.80  2        3,112          ``u_queue_lo``, ``u_queue_hi``
Total                                               11       12,462
============ ======================= ============== ======== ============== =============================

All four have a clock-to-output of 218 ps, 50 ps setup and hold, and a typical view
only. Timing through them is therefore an estimate and carries a 10% derate. Their
pins lie on the west edge on M4, and they block M1 to M4.

**Split map.** The single port reads one entry per beat. A commit beat writes its
entry in place of the read, and the beat behind it reads the new entry in the next
cycle, so no bypass is needed.

**Leaf state.** A leaf record is 32 bits and a 64-bit word holds two leaves.
``leaf[8]`` selects the macro, ``leaf[7:1]`` the word and ``leaf[0]`` the half. The
word address is registered in L8, the word returns in L9, where the record is
updated, and the whole updated word is written back two cycles after its read. A tuple for either leaf of
that word in the next two beats would read the old word, so the stage keeps the two
words in flight with their word address ``leaf[8:1]`` and forwards the newest match
in place of the macro's data. For example, leaves 4 and 5 share word 2 of
``u_leaf_0``: in the sequence 4, 5, 4 and in 4, x, 5 every tuple sees the updates of
the tuples ahead of it. The macro's read during a write to the same address is never
used, and every write carries all 64 bits.

**Staging.** Slot ``k`` of leaf ``l`` is held in macro ``2k + l[8]`` at address
``l[7:0]``, one tuple a word. Leaf 300 (``l[8]`` = 1, ``l[7:0]`` = 44), for example,
keeps its slots at address 44 of ``u_stage_1``, ``u_stage_3`` and ``u_stage_5``. The
record's ``base`` field is the slot of the leaf's oldest staged tuple, and the others
follow it mod 3. A leaf with base 2 and fill 2 keeps its tuples in slots 2 and 0, and
its next tuple goes to slot 1. The base moves only when a tuple sends held tuples (Split
engine and the commit beat). A tuple writes the next free slot, reads the staged slots
of its leaf for a line, or, when it sends held tuples, reads those and writes the slot
after them. That slot is always in another macro, so a single port never sees two
accesses in one cycle.

**Line length.** A line holds four tuples, with two exceptions: a partial line, which
a flush step, a commit or the tuple that releases held tuples sends, and the first line of a leaf after a reset or a flush
step, which closes at ``1 + leaf[1:0]`` tuples. The record's started bit is 0 until
that first line has closed. A reset and a flush step clear it, and a commit sets it in
the split leaf, so both leaves of a split go on with lines of four. The commit writes
no record of the new leaf, so a leaf is kept started while the pool still holds it:
the reset clear writes started into leaves 128 to 511, and a flush step sets it
instead of clearing it when the leaf is ``128 + epoch`` or above, since the n-th
commit hands out leaf ``127 + n``. The reasons are given under Egress.

**Line queue.** The two 64x256 macros hold the low and high halves of a line at the
same address, 64 lines. The 20-bit tags (leaf, epoch, count less one) do not fit in
the macros and are kept in 64 x 20 flops beside them. The single port takes writes
first and reads in the cycles between, into a small output buffer that drives
``ln_``. The lane sends a line only when it holds a credit. It starts with
``LINE_CREDITS`` = 4, which is the depth of the top's line buffer for the lane.

The SRAM inputs are launched from registers beside the macro pins, and the macro
clock pins hang on the register tree after clock tree synthesis. A lane has about
1,700 SRAM inputs, and repairing their hold with buffers would cost about 8,600
cells.

Split engine and the commit beat
--------------------------------

A lane makes a crossing report for every tuple whose leaf is splittable (level 0 or
1) and whose running count after the tuple is at or above the threshold. The report
register of the lane (L10) keeps the newest report and is cleared when a commit mark
passes L9. It is also the lane's output register, and the reports reach the engine
through three top register stages. The engine takes them round-robin, drops a report whose entry
version differs from its own version table, builds the new entry and schedules a
commit beat.

A commit beat is an empty ingress beat (``in_ready`` low) that carries the
partition, the split leaf and the new entry in its data field down the ingress
pipeline. Because the pipeline has the same depth to every lane, all lanes write the
entry at the same beat. Two commits can't overtake each other, and no lane holds a
pending entry. In each lane the commit writes the map at L4. At L9 it steps the
lane's epoch counter, clears the split leaf's running count and sets its started
bit. The epoch is only read at L9 and beats keep their order, so every tuple behind
the commit takes the new epoch and every tuple ahead of it the old one, exactly as
with a step at the map.

The split leaf's staged tuples were hashed with the old map, so they never share a
line with the tuples behind the commit. Three staged tuples leave at the commit as a
partial line. One or two are held in their slots instead (the record's held bit), and
the leaf's next tuple in that lane sends them as a partial line tagged with the
record's epoch, while it takes the slot after them and starts the leaf's first line
of four. The commit leaves the record's epoch as it is, so held tuples keep the epoch
of the newest of them. For example, a lane holds tuples of leaf 40 in slots 0 and 1 when leaf 40
splits. The commit keeps them held. The next tuple of leaf 40 reads slots 0 and 1 for
a line of two with the old epoch, writes itself into slot 2 and sets base 2 and fill
1. A flush step sends held tuples like any staged ones, and another commit of the
same leaf keeps them held. The hold spreads the partial lines of a wave of commits
over the time in which the split leaves take their next tuples (Throughput).

A dropped report comes again with the next tuple of its leaf. A sibling that crossed
during another split of its partition, or a leaf already past a lowered threshold,
still splits. When the last free leaf (511) is used, the engine writes pool empty to
every lane and the lanes stop reporting.

**Commit latency.** The requirements count from the cycle in which the lane's
register takes the crossing to the commit beat at the ingress port, at most 12
cycles without contention. As built, the register that takes the crossing is the
report register at L10, and the count is 7:

=========================================== =======
Step                                        Cycles
=========================================== =======
top stages from the lane to the engine      3
engine: pick register, version read,        3
version check and new entry
registered ``in_ready`` (the commit beat)   1
Total                                       7
=========================================== =======

This leaves 5 cycles for distance. The pick register was taken from them: the report
stages of the eight lanes lie far apart, and gathering the granted report and reading
the 128-entry version table in one cycle missed timing by up to 281 ps at placement
(top run 12a).

**Overshoot.** A tuple accepted in beat ``b`` passes the three top stages and L0 to
L10, so it is in the report register in cycle ``b + 14``, and the commit beat follows
at ``b + 21``. Every tuple accepted in beats ``b + 1`` to ``b + 20`` is hashed with
the old map. In the worst case all of them belong to the crossing leaf, so a leaf can
take 20 tuples per lane beyond the crossing tuple. At the 12-cycle limit this grows
to 25. The bench's ``commits`` run sees every commit beat 21 beats after its
crossing tuple. The receivers must buffer that overshoot for the whole engine:

================== ============= =========== ================== ==================
Case               Cycles        Per lane    Engine, 8 lanes    Engine, 5 lanes
================== ============= =========== ================== ==================
As built           14 + 7        20 tuples   160 (2,560 bytes)  100 (1,600 bytes)
Limit              14 + 12       25 tuples   200 (3,200 bytes)  125 (2,000 bytes)
================== ============= =========== ================== ==================

Stalled beats accept no tuple, so back-pressure delays a commit without adding to
the overshoot. With contention, each commit ahead in the round robin adds its own
wait, which the requirements leave out of the 12 cycles.

Flush
-----

A write of ``CTRL.FLUSH`` holds ingress and then injects 512 flush steps, one for
each leaf from 0 to 511, as marked beats through the same ingress pipeline. Every
tuple accepted before the flush is ahead of the first step, so no step can overtake
a tuple. A step sends its leaf's staged tuples, held ones included, as a partial
line and clears the fill and the held bit at L9. It writes no map entry, steps no
epoch, keeps the running count and clears the started bit, or sets it in a leaf still
in the pool (Line length). A commit and a flush step
that are due in the same beat go in turn, the commit first. The flush is done when the last step has
passed every lane, every lane is idle and the top's line buffers and egress
registers are empty. Ingress then resumes if it is enabled. A flush takes at least
512 beats and the pipeline depth. A full sweep can send up to 2,048 partial lines
through one port, so a flush under full queues is paced by the queue threshold.

Egress
------

Egress port 0 merges the lower half of the lanes and port 1 the rest, with the odd
lane of an odd count on port 0: lanes 0 to 3 and 4 to 7 with eight lanes, 0 to 3 and
4 to 6 with seven, 0 to 2 and 3 to 5 with six, and 0 to 2 and 3 to 4 with five. Each
merge pops from per-lane line buffers of four entries (``LINE_CREDITS``), pipelined
with credits, and can issue one line every cycle.

A merge pops from the lane whose line queue holds the most lines, and round-robin
among lanes that hold equally many. Each lane sends its queue's count on ``ln_level``
(6 bits, registered with the count), the merge captures it in a register beside the
lane, and a second register holds the comparison of every pair of lanes, so the
order follows the queues three cycles late. At full load a port has no slot to
spare, and with plain round-robin every lane would get exactly its own arrival rate.
A lane whose split leaves add partial lines would then keep its backlog, and its
queue would stop ingress at the high level while the port's other queues had room.
Fullest first keeps the four queues of a port within a few lines of each other, so
the port's backlog can grow to about four times the high level before ingress
stops. Lines of one lane keep their order. A lane that has been passed over 16
times while it had a line in its buffer goes next, ahead of fuller lanes and after any
other lane of its port passed over as often (round-robin among them), because a slow
egress can keep the other queues of its port full for any length of time. The merge
counts to 15 and then gives the lane priority, and the pop already picked for the next
cycle passes it once more. A single such lane then takes one pop in 17 from the fuller
lanes, which still work off their backlog.

A lane holds one credit
per entry of its buffer, and a credit comes back 7 cycles after the queue read that
used it. The lane's queue read and output register take 3 of them, the top's
capture register and the pop 2, and the ``ln_credit`` register and the lane's
counter the last 2. A single busy lane therefore
gets 4 lines per credit round trip, not one line every cycle, and a port reaches one
line a cycle only when at least two of its lanes have lines waiting. At full ingress
a lane makes a quarter of a line per cycle, so four lanes load a port to exactly
100%. A port keeps up because the merge never idles while a line buffer holds a line,
and four lanes with four credits each cover a credit loop of up to 16 cycles.

Each merge ends in an output register and a skid register, which takes the one line
that the merge may already have popped in the cycle in which ready falls. Behind the
merge, each port has a register slice at its pins: another output register and skid
register, whose ready towards the merge is the skid register's empty flag, a flop.
Port 1's merge lies in the spine beside lanes 4 to 7, about 400 um from its pins, and
the slice gives that distance a cycle of its own. At port 0 the slice keeps
``eg0_ready`` out of the merge's pop, which it otherwise reached in the same cycle
through the grant logic, 310 ps after the clock edge. A line takes two cycles from
the merge's pop to the pins, and with ready low each port holds four lines outside its
line buffers. Neither changes the rate, since the slice passes a line every cycle
while ready stays high. The merge holds each entry select in eight copies, each
driving a slice of the line's bits, since one flop could not reach 532 multiplexer
bits spread along the pins.

**Stagger of first lines.** Regular keys fill leaves in step. The base hash spreads
sequential keys almost evenly (128 consecutive keys reach 113 of the 128
partitions), so after about 384 beats most leaves of a lane hold three tuples, and in
the next 128 beats nearly every tuple completes a line. Each lane then makes about
one line per cycle instead of a quarter, and a port is asked for four lines a cycle.
Each queue gains three quarters of a line per cycle and reaches its threshold within
about 53 beats, and ingress then runs at a quarter of its rate until the burst has
drained. Without the threshold the queues would overrun. A leaf's first line after a
reset or a flush step therefore closes at ``1 + leaf[1:0]`` tuples, which spreads the
leaves over the four phases of a line. In any window of 128 such beats only a quarter
of the leaves complete lines, and the load stays at 100%. The first lines cost each
port 3/8 of a slot per lane and leaf, about 192 slots after a reset (four lanes, 128
leaves), and after a flush up to 768 slots with all 512 leaves in use. The tuples that
the leaves keep staged while they first fill take no slot and balance that cost (1.5 a
leaf on average, also 3/8 of a slot), so the ports absorb the first lines. In the
testbench's workload runs at thresholds 44, 20 and 8, ``in_ready`` is low after a
reset only in the commit beats, the first 1,200 cycles included, and the sequential
run (``+test=sequential``, no split) holds no beat and measures 1.0. The workload run
with random keys and no split (``+threshold=65535``) held no beat over about 5,500
cycles of traffic.

A commit restarts only its own two leaves while every other leaf keeps its phase, so
the split leaf and the new leaf go on with lines of four. Staggering them as well
would cost each port ``3 - leaf[1:0]`` slots per leaf, 3 per commit on average, which
ingress would pay for in stalls (Throughput).

**Queue threshold.** The round trip from a queue to ``in_ready`` and back is 20
beats: 16 from the ingress port to the queue write (three top stages and L0 to L12),
and 4 from the queue to the port. ``st_queue_high`` is registered with the queue
count, in the cycle of the write, and passes three top register stages and the
registered ``in_ready``. Every beat adds at most one line to a queue, because a
tuple either completes one line or sends the held tuples of its leaf, never both, and
a mark sends at most one leaf's tuples. The lane
asserts ``st_queue_high`` while its queue holds 44 lines or more. After the write of
the 44th line, the beats accepted in the next 19 cycles can still reach the queue,
so it holds at most 63 of its 64 lines. Up to three marks can still be scheduled
after ``st_queue_high`` rises, because commits and flush steps are held only once the
top's third stage has seen it, and they are among those 19 beats. The testbench's
runs with egress held stop ingress at exactly that bound. ``in_ready`` falls, and
commits and flush steps are held, while any lane asserts it. The level is the
highest that the round trip allows, because a fully loaded port pays for partial
lines only with commit beats and the growth of the staged tuples, and until then they
wait in its queues (Throughput). A stage
added between the lanes and the top would lower it by one line.

Throughput
----------

Each egress port passes one 536-bit word per cycle, a line of four 128-bit tuples
with its 24-bit tag, and takes the lines of up to four lanes. Four lanes bring four
tuples per cycle, so a port has no capacity to spare at full lines. This holds for
both ports with eight lanes and for port 0 with seven, while five and six lanes load
each port to 75% or less. A slot that a port spends on a short line is paid for
by an ingress beat that brings no tuples, once the line queues have filled to their
high level. The requirements allow
one such beat per map update, and the commit beat is that beat: it frees one slot on
each port.

A commit costs each port the partial lines of the split leaf in its four lanes. A
lane whose split leaf holds ``f`` staged tuples (1 to 3) sends a line that takes a
whole slot for ``f`` tuples, so the port loses ``c``, the sum of ``1 - f/4`` over
those lanes. With fills spread evenly over 0 to 3, ``c`` is 1.5 on average, and it is
3 at most, when every lane holds one tuple. On the other side, the new leaf keeps its
tuples staged, and they take no slot until its own commit or the next flush. A leaf
holds 1.5 staged tuples per lane on average, so the staging behind a port grows by
``g`` = 1.5 slots with each commit. A commit therefore costs ``s = c - 1 - g`` stall
beats, and with ``r`` commits per cycle the ingress efficiency, as the testbench
counts it (tuples over ``LANES`` times the cycles less the commit beats), is

    ``efficiency = 1 - r * s / (1 - r)``, and 1 where ``s`` is 0 or less.

=================================================== ===== ===== ===== ===================
Case                                                ``c`` ``g`` ``s`` ``r`` = 0.048
=================================================== ===== ===== ===== ===================
Even fills, lines of four after a commit            1.5   1.5   -1    1
One tuple in every lane, new leaf takes no tuple    3     0     2     0.899
=================================================== ===== ===== ===== ===================

The formula holds over a whole wave of commits, but ``c`` and ``g`` come at different
times. The staging of the split and new leaves grows only as they take tuples, one a
lane every 256 cycles for a leaf of level 1, while at low thresholds the commits of a
wave come every few cycles. A partial line that took its slot at the commit would
therefore be paid for hundreds of cycles later, and with eight lanes the four queues
of a port would have to carry the whole wave's partial lines in the meantime. This is
why a commit holds one or two staged tuples (Split engine and the commit beat). A held
line takes its slot when the leaf's next tuple reaches the lane, which is also when
that leaf's staging starts to grow again, so cost and payment come together. Only
three staged tuples leave at the commit, at a quarter of a slot. The hold delays the
cost but does not remove it. After the pool is empty no commit beat frees a slot, and
the held lines still waiting then stay in the queues as a backlog that a fully loaded
port keeps.

The line queues hide a loss for a while. A port's queues take about 44 lines a lane
before ``in_ready`` falls, so a window of a few thousand cycles measures less loss
than the formula gives.

**Workload.** The testbench's workload run offers a uniformly random 64-bit key on
every lane in every cycle, keeps both egress readies high and measures over 4,206
cycles, from 1,200 cycles after ingress opens. Random keys stand for the application
for two reasons. The base hash spreads the keys of a join or an aggregation evenly
over the partitions unless a few keys repeat very often, and with even keys every
leaf reaches the threshold at about the same time, so the splits come in waves with
the commits close together. A repeated key can't be moved off its leaf, so skewed
keys make fewer splits, not more.

Only the commit rate enters the formula, and the threshold sets it. At the reset value
of 4,096 a base leaf takes one tuple per lane every 128 cycles, so the first wave of
128 splits comes about 520,000 cycles after the start, beyond a simulated run. The
crossing times spread with the square root of the threshold. The run at 44 holds 118
of the wave's 128 commits in its window, 0.028 per cycle, and at 4,096 the same wave
spreads over about 9.6 times as many cycles (the square root of 4,096/44). The run at
44 therefore stands for the application, at about ten times its commit rate, and is
the run's default, which gives the sign-off figure. A threshold of 56 puts only the
start of that wave (17 commits) into the window. The run at 20 gives the highest
split rate that an application would set: a threshold below the overshoot of 20
tuples a lane makes a leaf take more tuples after its crossing than before it. The
runs at 44, 20 and 8 give 1.000 with 118, 199 and 254 commits in the window, and
``in_ready`` is low only in the commit beats. The run at 20 prints::

    FIGURE ingress_efficiency 1.00000
    FIGURE split_threshold 20
    FIGURE window_commits 199

**Key streams.** At low thresholds one key stream is not enough. ``make bench-streams``
runs the workload at thresholds 4, 6 to 16, 20 and 44 over 200 key streams each
(``+seed=101`` to ``300``), in builds of five, six, seven and eight lanes, and counts
the streams that hold ``in_ready`` low in a beat of the window that is not a commit
beat (run record "Workload key streams by lane count and threshold"). None does. Nor does any of 40 streams a threshold
with a window of 20,006 cycles, at 8 to 16, 20 and 28 with seven and eight lanes. Below
a threshold of 4 the pool is used up before the window opens, and the run reports that
its window holds no commit. Counted from the cycle in which ingress opens, the first 1,200
cycles included, no queue of 60 eight-lane streams a threshold reaches its high level at
thresholds 2 to 10 (run record "Run 15: held partial lines").

The thresholds at which the leaves' fill at the crossing is 1 or 2 (9, 10 and 13, for
example) cost the most, because a commit there leaves one or two tuples in most lanes.
With eight lanes and ``+seed=219`` at threshold 9, the four queues of a port hold at
most 84 lines in the window, and no queue more than 23. Sent at their commits, the same
partial lines would fill the queues to 44 lines and hold ``in_ready`` low in 41 beats
beyond the commit beats (run record "Run 15: held partial lines"). The testbench's streams run
(``+test=streams``) holds this stream and the eight-lane streams at threshold 10
(``+seed=289``) and 13 (``+seed=120``).

With random keys the requirement of one tuple per lane and cycle, less one ingress
cycle per map update, is therefore met with five to eight lanes at every threshold
tried. It is not met for every key set. Keys that leave one tuple of the split leaf in
every lane and none in the new leaf cost two stall beats per commit beyond the commit
beat once the queues are full, 0.899 at the rate of the run at 20. Regular keys fill
leaves in step, and a wave of commits restarts the split and new leaves within a few
hundred beats, so their lines can come in a burst after the wave while the ports idle
before it. No testbench run measures either case.

Clocks
------

==================== ======== ========== ==========================================================
Clock                Mode     Period     Source
==================== ======== ========== ==========================================================
``clk``              func     680 ps     port ``clk``
``axil_clk``         func     1,360 ps   ``clk`` through a clock gate whose enable toggles every
                                         cycle
``axil_clk_out``     func     1,360 ps   ``axil_clk`` forwarded on the output port of that name
``clk``              shift    5,000 ps   port ``clk``, every register
==================== ======== ========== ==========================================================

``axil_clk`` is the gated ``clk`` and not a divided flop output, so the tree builder
balances it with the core tree from the same root. The gate passes the high phase of
every second ``clk`` cycle, so ``axil_clk`` is high for 340 ps of its 1,360 ps. In the
constraints it is a generated clock on the gate output with edges 1, 2 and 5 of
``clk``, and ``axil_clk_out`` is a generated clock on the port. Paths between the two
clocks are single-cycle paths of 680 ps. A level from ``clk`` to ``axil_clk`` must be
held for at least three ``clk`` cycles to be seen, and a one-cycle ``axil_clk`` pulse
is seen in two ``clk`` cycles.

The enable flop ``axil_enable`` toggles in every cycle, in reset too. A reset never
holds it, because a held enable either stops ``axil_clk`` (no edge for the AXI4-Lite
resets) or runs it at 680 ps (the AXI4-Lite ports miss their budget). In exactly one
cycle at each assertion of the synchronized core reset it is loaded with the no-pulse
value, so the gate stays closed in the next cycle. One ``axil_clk`` period can then
stretch to 2,040 ps, and no period is ever shorter than 1,360 ps. Apart from that load
the divider is free-running, so in a four-state simulation it is unknown until the
first assertion edge of the synchronized core reset. The power-up sequence under
Resets makes sure that such an edge comes.

The release of an asynchronous reset can land on either ``clk`` edge, so the phase of
``axil_clk`` against ``clk`` is not known at the boundary. It is forwarded on
``axil_clk_out`` from the west edge, and the AXI4-Lite ports are timed from that pin.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may be asserted and released
asynchronously. Each passes a two-flop synchronizer in the top (``rst_n`` on
``clk``, ``axil_rst_n`` on ``axil_clk``), and all logic behind them uses synchronous
resets, because ASAP7's scan flops have no asynchronous reset. The lanes get the
synchronized core reset from top flops.

At power-up, ``rst_n`` and ``axil_rst_n`` must be high for at least 4 ``clk`` cycles
after the clock starts and then asserted for at least their minimum lengths below.
The divider is loaded only when the synchronized core reset falls while the register
behind the synchronizer still holds 1, so a reset that is low from the first clock
edge never loads it, and ``axil_clk`` stays unknown in a four-state simulation.

============== ============================== ============================================================
Reset          Minimum at the pin             What it clears
============== ============================== ============================================================
``rst_n``      8 ``clk`` (4 ``axil_clk``)     core, lanes, split engine, register file, loads the divider
``axil_rst_n`` 4 ``axil_clk`` (8 ``clk``)     AXI4-Lite protocol state only
============== ============================== ============================================================

The asynchronous edges may cost one cycle, so 8 ``clk`` cycles at the pin give at
least 7 cycles of synchronized core reset. These contain at least two ``axil_clk``
edges even when the divider load stretches one period to three ``clk`` cycles. The
first edge drops the AXI4-Lite readies and the second resets the register file, which
lives on ``axil_clk``. Every core and lane register with
a reset clears on one ``clk`` edge. Likewise, 4 ``axil_clk`` cycles of
``axil_rst_n`` give at least 3 in the AXI4-Lite domain, one to clear the protocol
state and one to hold the readies low, with one to spare.

A core reset alone resets the core, the lanes, the split engine and the register
file, and loads the divider once. ``axil_clk`` keeps running. Tuples in the pipeline,
staged tuples, queued lines and a line shown on an egress port are lost. The
AXI4-Lite protocol state is kept, so a response that was pending is given exactly
once. An AXI4-Lite reset alone clears only the protocol state (pending responses and
writes that have not taken effect), while the core, the register file and the traffic
go on.

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
readies stay low while either reset is active, the core reset as seen in the
``axil_clk`` domain included. After a core reset, ``in_ready`` stays low until every
lane has cleared its 128 map entries and leaf-state words (``STATUS.INIT_BUSY``, at
most 140 ``clk`` cycles after ``rst_n`` rises), and until ``CTRL.ENABLE`` is set.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is high, ``clk`` runs
at 200 MHz and ``scan_en`` opens every clock gate through its test enable, the
``axil_clk`` gate included, so every register shifts on ``clk``. The scan is full: every flop is a scan flop, and the macros are
outside the chains.

The top has 16 chains. Chain ``2n + c`` enters at ``scan_in[2n + c]``, passes chain
``c`` of lane ``n`` and then a share of the top flops, and leaves at
``scan_out[2n + c]``. The lane's two chains are stitched in its layout, and the top
flops are shared out so that the 16 chains are about equal in length. With fewer
than eight lanes the chains of the absent lanes hold top flops only. ``scan_en``
gets a buffer tree.

The lane and most of the top leave register clock gating to synthesis, which infers
integrated clock-gate cells (``ICGx1``) for enabled registers of 8 bits or more, such
as the seeds, the lane configuration copies and the SRAM input registers. The RTL
instantiates a gate through the ``rfc_clock_gate`` wrapper in two places only: the
``axil_clk`` divider, and the egress merges and slices, which gate each line buffer
entry, the output register and the skid register. These words are 532 or 536 bits
wide and spread over about 390 um, so each is gated in 16 groups of bits, with every
gate beside its group's registers. A single gate for a whole word stood 320 ps up the
tree from its registers, and its enable (``eg_ready`` at the slices, the write pointer
at the line buffers) missed by up to 107 ps. The wrapper ties the test enable to
``scan_en``, and the layout's scan step connects the test enable of every inferred
gate to ``scan_en`` as well. The flow's constraints leave ``scan_en`` free, because a clock gate whose test enable is held at
1 passes no edge in the timer, and only the sign-off modes set it by case analysis.

Floorplan
---------

**Lane size.** The plan sized the lane from about 34,000 cells at 0.176 um2 a cell,
about 6,000 um2, and 12,460 um2 of macros: at 63% utilization of cells and macros
together that needs (6,000 + 12,460) / 0.63 = 29,300 um2, or about 190 um by 155 um.
The trial synthesis at RTL freeze (lane run 01 in runs/) gave 37,084 cells of
5,870 um2. With the macros that is (5,870 + 12,462) / 0.63 = 29,098 um2, and the lane
core is fixed at 188.838 um by 154.170 um (29,113 um2), snapped to the row and track
grid. The core keeps this outline from RTL freeze on, so later RTL changes move the
utilization and never the lane's edges under the top. The width lets four lanes and
three channels of at most 12 um fill the die east of the 60 um west band.

**Die.** The die is an L that follows from the lane's abstract, 189.270 um by
154.710 um (the core and its margin). Its width is the west band, four lanes and three
channels, about 60 + 4 x 189.3 + 3 x 11.6 um, which the floorplan script snaps to the
grid as 851.958 um, and its height is the south band, three lane rows, one channel and
the upper spine, 596.430 um (1.43:1), with channels of 11.610 um between lanes in a row
and 11.880 um between the two lower rows. The notch for the HBM controller takes 45% of
the width and 55% of the height, 383.184 um by 327.780 um, at the north-east from
(468.774, 268.650) um, so the die has no cells there. The plan's lane of 190 um by
155 um gave 856 um by 597 um in the same way. The figures in the region table below
are the plan's and differ from the built die by under 6 um.

====================== ====================================== =======================================================
Region                 Place (um)                             Contents
====================== ====================================== =======================================================
West band              x 0 to 60, full height                 ingress pins and input registers, AXI4-Lite, clock
                                                              divider, AXI4-Lite reset synchronizer, split engine
South band             y 0 to 60, x 60 to 856                 egress merges, egress registers and pins, ingress
                                                              stages of lanes 0 to 3
Lanes 0 to 3           y 60 to 215, x 60, 262, 464, 666       R0, pins down to the south band
Lanes 4 and 5          y 227 to 382, x 60 and 262             MX, pins up to the spine
Upper spine            y 382 to 442, x 60 to 452              ingress, broadcast and line stages of lanes 4 to 7
Lanes 6 and 7          y 442 to 597, x 60 and 262             R0, pins down to the spine
Top strips             x 452 to 471 from y 227, and           core reset synchronizer (beside lane 5's south
                       y 215 to 269 from x 452                corner), repeaters, decap and filler
====================== ====================================== =======================================================

Plain channels between lanes are 12 um. The channel between lane rows 0 and 1 keeps
its rows under a soft blockage, which takes repeaters only. The M7 hop from the spine
to the south band crosses lanes 4 and 0 (or 5 and 1), about 312 um, with a repeater
in that channel. Each port's register slice and the merge's output registers stand in
16 zones that follow the egress pins bit by bit, so every bit of the hop runs straight
down on M7. Lanes 2 and 3
sit under the notch far from the west edge, and lanes 6 and 7 are far from the south
edge. Those distances are taken by top pipeline stages, so every top-to-lane path
starts or ends at a top register in the band next to the lane.

The synchronized core reset is loaded by one reset register in each unit and one beside
each lane's strip, from the west strip to lane 3's strip. Its synchronizer stands in
the strip beside lane 5's south corner, where none of those registers is more than about
480 um away; ``rst_n`` crosses to it from the west edge within the one cycle that its
constraint allows. At the west edge, the copy for lane 3 was 810 um away and missed
setup.

**Inside the lane.** Every signal pin of the lane is on its south edge, on M5, so the
same abstract serves R0 and MX. Tuples enter in the west half and run through the
hash and map to the leaf state in the middle, reach the staging macros along the
north edge and come back south as lines to the queue beside the ``ln_`` pins. The
macros face their pins to 16 um logic channels. Gaps under 14 um between macros, or
between a macro and the lane edge, are blocked for placement, because such rows get
no tap cells.

==================================== ================================ ========== =================
Instances                            Place                            Orient     Pins face
==================================== ================================ ========== =================
``u_stage_0``, ``u_stage_2``,        north edge, three pairs with a   MY         east
``u_stage_4``                        16 um channel in each pair
``u_stage_1``, ``u_stage_3``,        same pairs                       R0         west
``u_stage_5``
``u_queue_lo``                       south-east, over the ``ln_``     MY         east
                                     pins
``u_queue_hi``                       beside it, 16 um channel         R0         west
``u_leaf_0``, ``u_leaf_1``           middle, a pair with a 16 um      MY, R0     east, west
                                     channel
``u_map``                            south-west, after the hash       MY         east
==================================== ================================ ========== =================

Each staging pair holds the two macros of one slot (``l[8]`` = 0 and 1), so the read
select on ``l[8]`` sits in the pair's channel.

**Pins.** Only the west and south edges carry pins, and the notch edges carry none.
The west edge takes about 1,175 pins (1,024 tuple bits, the valids and
``in_ready``, 105 AXI4-Lite pins, clock, resets, ``axil_clk_out`` and 33 scan pins)
on M4 and M6, one every 0.51 um. The south edge takes 1,076 egress pins on M5 and
M7, one every 0.80 um. Each egress port's data bits run in order along its stretch,
with valid and ready between bits 267 and 268, so that ``eg_ready`` reaches the output
gates at both ends of the word alike. The lane has 833 signal pins on its 190 um south edge, one every
0.23 um, which is about one M5 track in five.

**Layers.** The lanes route on M1 to M6. The top routes signals up to M7, which is
vertical and crosses the lanes. M8 (horizontal) and M9 (vertical) carry power.

Power grid and IR drop
----------------------

The lane has its own grid up to M6, and the top joins the lane straps to M8 through
M7 and carries the supply on M8 and M9. The specification's static IR limit of 2.5%
a rail is shared between the levels, whose drops add: 0.75% in the lane and 1.75% at
the top. At 0.63 V that is 4.7 mV and 11.0 mV. The lane gets the smaller share
because its grid is short and fine, while the top carries the current of all eight
lanes from the bumps.

For the IR analysis the macros draw 1.5 mW a 256x128, 1.0 mW a 64x256, 0.8 mW a
1R1W 128x64 and 0.6 mW a single-port 128x64, which is 13.2 mW a lane and 105.6 mW
for eight lanes. The cells draw what the workload run's activity gives.

**Straps.** Over the bands the top has the cells' rails on M1 and M2, M5 straps every
2.7 um and M6 straps every 5.4 um, as the lane has, which stop 0.5 um short of a lane, so
that the last rail of the row beside a lane's edge gets its vias and no cell beside a lane
stands more than about 3 um of rail from a strap. M7 straps (0.544 um) cross the whole die every
10.8 um and join the bands' M6 straps and the lanes' M6 supply pins. M8 straps of
1.68 um every 5.4 um, the widest that keep the 1 um spacing that wide M8 needs, carry
the supply sideways from the bump columns, and M9 carries it along them; no signal uses
M8 or M9. The kit's DRC deck allows M9 at most 2.0 um wide (M9.W.5), which the technology
LEF does not state, so each net has three M9 straps of 2.0 um, 1.333 um apart, every 20 um,
centred at ``x = 5 + 20 i`` for VDD and ``x = 15 + 20 i`` for VSS.

**Lane current.** The lane's cells draw their current all along its M6 straps. The
top's IR analysis draws a hardened block's current at the middle of each of its pin
shapes, so the lane's abstract gives each M6 supply strap as abutting pieces of about
5.4 um, one for each repeat of the lane's M5 and M6 pattern. Given as one shape a
strap, the lane's 160 mA was drawn on its middle line, and the 5 um of M6 from there to
the nearest M7 strap read 18 mV of drop at the top.

**Bumps.** The supply bumps lie on a 50 um grid over the die, at
``x = 25 + 50 i`` (i = 0 to 16) and ``y = 25 + 50 j`` (j = 0 to 11), leaving out every
point with x above 471 and y above 269, which lies in the notch. Column ``i`` carries
VDD where ``i`` is even and VSS where it is odd, which gives 148 bumps (80 VDD and
68 VSS). Each bump column is the middle of a group of three M9 straps of the column's
net, and M8 straps cross them. A bump joins the three straps through a 16 um pad, and the
IR analysis feeds each of them at points 2 um apart along the 16 um under the pad. The pad
lies above M9 and reaches only its own net's straps through its vias; the nearest strap of
the other net is centred 6.7 um from the column.

Budgets
-------

================= ================================================================
Item              Figure
================= ================================================================
Cells             about 34,000 a lane (the requirements' estimate); about 60,000 at
                  the top, from its trial synthesis (see below), against the
                  requirements' estimate of 30,000
Vt                SLVT at most 28% of the cells at each level
Static IR drop    0.75% lane, 1.75% top
Layers            lane M1 to M6, top signals to M7, power M8 and M9
Utilization       63% in the lane (cells and macros), channels at most 12 um
================= ================================================================

**Top size.** The requirements estimate about 30,000 cells at the top. The estimate
counted the top's logic but not the storage of its line buffers: each egress merge holds
``LINE_CREDITS`` = 4 lines of 532 bits for each of the eight lanes, and those flops alone
are 17,024 cells. The top's trial synthesis with the lanes as black boxes gave 57,800 cells,
so the top is planned at about 60,000 cells, and the size check allows 1.5 times that.
Later changes (the egress slices and register copies) bring it to 65,105 at synthesis.
The die outline was fixed at RTL freeze and is a limit: 29,300 um2 at most for the lane's
outline and 508,200 um2 for the top's L.

**Top port budgets.** The specification gives the outside share of each top port.
The inside share is the rest of the period less the 20 ps setup uncertainty, counted
from the mean clock arrival at the port registers of the interface. The skew of the
port registers is checked at sign-off, and the output registers are checked again
by the flat timing across both levels.

============= ============================== ======= ================== ============= ============
Interface     Ports                          Edge    Clock              Outside (ps)  Inside (ps)
============= ============================== ======= ================== ============= ============
Ingress       ``in_valid``, ``in_data``,     west    ``clk``            270           390
              ``in_ready``
AXI4-Lite     ``s_axil_*``                   west    ``axil_clk_out``   750           590
Egress        ``eg0_*``, ``eg1_*``           south   ``clk``            310           350
============= ============================== ======= ================== ============= ============

``eg*_ready`` enables all 536 output registers of its port, which makes it the
longest egress input path.

**Lane port budgets.** Every lane input comes from a top flop and every lane output
goes to one, and on both sides the register sits within about 72 um of the pin (the
band or spine depth and one channel). The 680 ps are therefore split in half: input
and output delays of 340 ps, counted from the mean clock arrival at the lane's port
registers, leave 320 ps inside after the uncertainty. The lane clock pin is driven
early by the lane's own insertion delay, so the lane registers clock with the top's.
In ``shift`` the same split applies to the 5,000 ps period.

One budget file serves all eight instances unchanged. It can, because the far
distances are inside the top between its own registers, and the outside share of
every lane port depends only on the band beside the lane. The flat timing with
extracted parasitics gives the slack of every lane port in every instance. The
budget is redone once from the worst instance of each port, and the budget report
lists the budgeted and flat slack per port and instance before and after.

What the models leave out
-------------------------

The split protocol is model-checked in Murphi (``make model``) with two small models
at the smallest size at which requests collide. The message model has two lanes and
the split engine with its version table, commit beats, flush steps and leaf pool. The
leaf-state model follows one lane's leaf-state read-modify-write cycle by cycle, with
its bypass and the marks, on four leaves that share two words of the two macros.

The message model abstracts a leaf's running count to one bit that says whether it is
at or above the threshold, and it leaves out the seeds and the stagger of first lines,
so a tuple may complete a line at any fill. Its commit holds one or two staged tuples
of the split leaf until the leaf's next tuple in the lane or a flush step, as the
design does, but only the followed tuple's leaf in its lane has a staging record. The
tuples staged ahead of the followed one are counted but not followed, and the record's
base slot is kept only relative to the followed tuple. The model has no line queue, so
it checks the order of one leaf's tuples in a lane but not the order between lines of
different leaves. It explores 948,318 states in 161 s on two threads. It
has two start states. With one partition it follows one tuple from its lane to its
line. With two partitions sharing the pool it follows no tuple and stages nothing,
because one followed tuple with two partitions ran past the five-minute limit at 3.5
million states. Ownership of tuples across partitions is therefore checked only in the
Python reference model. Note that the liveness properties of rumur say that from every
state some path reaches the property, not that every fair run does.

The leaf-state model keeps fill and running count modulo 2, which is enough to show
the first lost or doubled update. It leaves out the epoch field, the started bit, the
held bit, the base slot and line lengths.

The models forced these decisions on the design:

* The leaf-state bypass needs two forwarding registers, one for each word in flight,
  and the newer match wins.
* The engine holds one decided commit and takes no report while it is full.
* The engine checks pool empty before the version.
* After pool empty, a lane's report register keeps its last report until a commit
  clears it, and the engine drops that report on every scan.
