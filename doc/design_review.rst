Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who
had no part in it. They worked concrete cases through the plan and reported only
faults that they could show. The table keeps each failing case, its severity, the
fix that is now in the specification and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Leaves 4 and 5 share word 2 of a leaf-state macro. A tuple for leaf 5 two
       beats behind one for leaf 4 reads word 2 while leaf 4's update is still being
       written, and a bypass on leaf ids does not fire. The tuple takes stale state,
       so a tuple is lost or sent twice.
     - serious
     - Bypass on the word address ``leaf[8:1]``, forward whole words, write all
       64 bits.
     - ``+test=neighbour`` (4, 5, 4, 5 and 4, x, 5), leaf-state model
   * - R2
     - With one pending map entry per lane, partitions 17 and 90 commit two beats
       apart, entry 90 overwrites entry 17 before the first mark reaches the map,
       and partition 17 never changes or splits again.
     - serious
     - The commit beat carries partition, split leaf and entry in its own data
       down the ingress pipeline. No pending store.
     - ``+test=commits`` (two partitions crossing in one cycle in different
       lanes), message model
   * - R3
     - A core reset that holds the divider either stops ``axil_clk``, so the
       AXI4-Lite logic gets no reset edge and a pending response is given twice,
       or runs it at 680 ps, so the ports miss their budget.
     - serious
     - The divider toggles in every cycle and a reset never holds it. The
       AXI4-Lite readies stay low while either reset is active.
     - ``+test=reset_core`` (core reset alone with AXI4-Lite traffic, at minimum
       length, in each phase of ``axil_clk``), ``+test=reset_axil``
   * - R4
     - A reset release near a ``clk`` edge lets ``axil_clk`` rise on even or odd
       ``clk`` edges. A master that assumed the other phase sees 680 ps where the
       port budget needs 1,360 ps.
     - serious
     - ``axil_clk`` is forwarded on ``axil_clk_out`` and the AXI4-Lite ports are
       timed from it.
     - Every bench run (the master runs on ``axil_clk_out``), sign-off timing of
       the AXI4-Lite ports of ``rfc_top`` against ``axil_clk_out``
   * - R5
     - Partition 5 splits into leaves 5 and 130. A report for leaf 130 that read the
       old entry is dropped as stale, and with reports only on the step onto the
       threshold, leaf 130 reports again only after 65,536 tuples. A lowered
       threshold does the same.
     - serious
     - A splittable leaf reports on every tuple at or above the threshold until its
       commit. The lanes stop when the pool is empty.
     - ``+test=commits`` (sibling race, lowered threshold), ``+test=pool``
   * - R6
     - With ``eg0_ready`` low, lane 0's queue passes its threshold and the beats in
       flight fill it. Two commits already in flight then write partial lines into
       a full queue that cannot stall, and tuples are lost.
     - serious
     - Commits and flush steps are held while any queue is high, and the
       threshold is set from the round trip.
     - ``+test=stall`` (crossings in flight, flush with egress held low)
   * - R7
     - Leaf 9 holds two tuples hashed with multiplier A1. Software writes A2 while
       ingress is disabled, and leaf 9's next line mixes both hashes under one
       epoch.
     - serious
     - Hash writes are accepted only between a core reset and the first enable,
       and return SLVERR after it.
     - ``+test=registers``
   * - R8
     - Partition 3 splits at level 1 with seed 5 and its left child again with
       seed 5. All its keys have the same rehash bit, so the new leaf gets nothing.
     - minor
     - A level-2 split skips its entry's level-1 seed.
     - ``+test=commits`` (forced seed order)
   * - R9
     - The lane's cell area left out about 5,800 scan flops, four multipliers, the
       queue tags and about 8,600 hold buffers on the SRAM inputs.
     - minor
     - The lane is sized from about 6,000 um2 of cells, tags are kept in flops,
       and SRAM inputs are launched from registers beside the pins.
     - Lane run record 01 (trial synthesis: 37,084 instances, 5,870 um2 of
       cells), run 02 (2,587 hold buffers with the macro clocks above the
       registers' leaf) and run 05 (68.0% utilization after routing), and the
       runs table
   * - R10
     - In ``shift`` the timer passes no edge through the ``axil_clk`` gate with its
       test enable held at 1, so the flow neither times nor repairs those shift
       paths.
     - minor
     - The flow's constraints leave ``scan_en`` free. Only the sign-off modes set
       it.
     - Sign-off in mode ``shift`` on both levels

The reviewers also checked these and found them sound: no single-port macro sees two
accesses in a cycle, the commit fits in 7 of its 12 cycles, the flush of the split
leaf fits in the empty beat, the egress load stays at or below 100% over time, the
pin counts fit their edges, the SRAM read paths, the three-stage hash, the single
M7 hop of about 312 um and the IR split.

Second review
-------------

The fixes changed the architecture, so the plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A flush started while tuples are still in the pipeline sweeps a leaf before
       its last tuples reach it, and those tuples stay staged after FLUSH_DONE.
     - serious
     - Flush steps are marked beats through the ingress pipeline behind the last
       tuples, and the flush is done only after the lines have left.
     - ``+test=flush``; ``+test=pool`` ends with one tuple of leaf 511 in one lane
       before a flush, and every run fails when ``in_ready`` rises after a flush while
       a tuple from before it is still to leave
   * - S2
     - A reset that loads the divider in a cycle after a pulse gives the next pulse
       one ``clk`` cycle later, a 680 ps ``axil_clk`` period.
     - serious
     - The reset loads only the no-pulse state, once at its assertion, so a period
       can stretch to 2,040 ps but never shrink.
     - ``+test=reset_core`` (``axil_clk_out`` periods measured from 1.360 to
       2.040 ns), the X check of the own checks record
   * - S3
     - Regular keys, such as sequential ones, fill leaves in step, so every leaf
       completes its line in the same 128 beats. Four lanes then ask one port for
       four lines a cycle and the queues overrun.
     - serious
     - A leaf's first line after a reset or a flush step closes at ``1 + leaf[1:0]``
       tuples, which staggers the leaves. After a commit only two leaves restart, and
       they close lines of four.
     - ``+test=sequential`` (ingress efficiency 1.0 measured)
   * - S4
     - The egress and ``in_ready`` outputs have no budget for clock latency, so a
       late output register could pass block timing and fail at the boundary.
     - minor
     - Port budgets count from the mean clock arrival at the port registers of the
       interface.
     - Sign-off port budgets, counted from the mean clock arrival, and the flat
       timing across both levels

Third review
------------

The egress merges' pop order changed from round-robin to fullest first, with a queue level
from every lane and an even split of the lanes between the ports, so the change was reviewed
in the same way, from the requirements, the plan and a description of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Eight lanes, thresholds 9, 10 and 13: some random key streams still hold
       ``in_ready`` low outside the commit beats. Every order that never idles gives a port
       the same total of waiting lines, so the order only decides when the first queue
       reaches its high level, about four times the level at best.
     - serious
     - None in the merge. A commit holds one or two staged tuples of the split leaf until
       the leaf's next tuple in the lane, so a partial line takes its slot when the leaf's
       staging grows again (the specification, Split engine and the commit beat, and
       Throughput).
     - ``make bench-streams`` (own check ``throughput_key_streams``, thresholds 4 to 44,
       five to eight lanes) and ``+test=streams`` (eight lanes at 9, 10 and 13)
   * - T2
     - Port 0 with ``eg0_ready`` high every other cycle, lanes 0 to 2 busy at their high
       level and lane 3 with one buffered line: lane 3 is outranked on every pop, and its
       line waits until the other lanes stop.
     - serious
     - A lane passed over 16 times while it has a buffered line goes next, ahead of fuller
       lanes and after any other lane of its port passed over as often.
     - ``+test=wait_bound`` (also in ``+test=streams``): each line of the waiting lane
       leaves within 71 cycles at eight lanes, 1,594 cycles before the limit
   * - T3
     - The workload window of 4,206 cycles holds only part of the split wave at thresholds
       12 to 44, so those thresholds are not tested through the dense part of the wave.
     - minor
     - A long-window option of the workload run (``+window_cycles``), which fails unless
       the pool of 384 leaves is used up within it.
     - 50 key streams each at 12, 16, 20 and 44 with a window of 20,006 cycles, no miss;
       at 12 and 16 the wave begins before the window, which starts 1,200 cycles after
       ingress opens
   * - T4
     - Five and six lanes: lane 3 joins port 1, but the floorplan's lane slots and port 1's
       merge in the upper spine are drawn for eight lanes.
     - minor
     - None yet. The layout scripts place lane n in slot n and are run for eight lanes
       only; a build with fewer lanes must place port 1's lanes in the spine's slots.
     - Listed as open (README)
   * - T5
     - Crafted keys (every partition three times in each lane, then once) make every tuple
       of 128 beats complete a line, four lines a cycle for one port, about 0.72 of the
       rate with any order.
     - minor
     - None: it predates the change, and the specification states that the rate is not
       met for every key set.
     - The specification, Throughput

The reviewers also found sound: a port never idles while a lane has a buffered line (one
snapshot of levels and a strict comparison), lines of one lane keep their order, the 63-line
bound with egress held, the flush, the reset of the new registers, absent lanes at five to seven
lanes, the cost in flops and pins, and the ``ln_level`` budget in the lane's one constraint set.

Fourth review
-------------

A commit now holds one or two staged tuples of the split leaf until the leaf's next tuple in
the lane, so the change was reviewed in the same way, from the requirements and the changed
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The specification stated that no key stream misses with the hold, and cited the
       table of streams, which was made before the hold and still lists seven misses at
       threshold 10 with eight lanes.
     - minor
     - The table is made again by ``make bench-streams`` on the held design, and the run
       record of the change gives the figures before and after.
     - ``make bench-streams`` (own check ``throughput_key_streams``), run record "Run 15:
       held partial lines"
   * - H2
     - Lane A stages a followed tuple alone, its leaf splits, no tuple of the leaf reaches
       lane A before the leaf splits again, and a flush step sends the tuple. Neither model
       reaches that state, since the message model's commit sent staged tuples at once and
       the leaf-state model leaves out the held bit.
     - serious
     - The message model holds the followed tuple's group, with covers for a second split
       of a held leaf, a flush of held tuples and a release before and after a later commit.
       The leaf-state model needs no held bit, because every beat writes its whole word and
       the bypass picks a word by address alone.
     - ``make model``; directed testbench checks of the hold (``+test=commits``)
   * - H3
     - A flush at epoch 10 writes started into leaf 138, which the pool still holds, but the
       text said a flush step clears started. Two held tuples of epochs 5 and 6 are tagged 6,
       but the text said "their epoch".
     - minor
     - The plan and the interface give the pool rule for started at a flush and the epoch
       of the newer held tuple.
     - The reference model's tests of a flush with held tuples; ``+test=flush``

The reviewers also found sound: a shared leaf-state word with a commit between the tuples of
its two leaves, a commit and a flush step back to back on one leaf, two commits of one leaf with
and without tuples between, a leaf held in one lane and not in another, at most one line a beat
and the 63-line bound, FLUSH_DONE, a core reset with held tuples, the epoch tag, the overshoot,
the slot arithmetic of the single-port staging macros, line order within a lane and pool empty.
