Tamworth-RFC interface
======================

This document gives what is seen at the ports and registers of ``rfc_top`` and
``rfc_lane``, fully enough to verify the engine from. Tuples enter on a common
ingress beat, lines leave on two egress ports, and software controls the engine
through AXI4-Lite registers on ``axil_clk``. Timing, clocks and the derivation of the
figures are in the Tamworth-RFC specification.

Top ports
---------

All ports of ``rfc_top`` are on the west or south edge. ``LANES`` is 8 unless stated.

=================== ===== ================ ====== ===================================================
Port                Dir   Width            Edge   Meaning
=================== ===== ================ ====== ===================================================
``clk``             in    1                west   core clock, 680 ps
``rst_n``           in    1                west   core reset, active low, asynchronous
``axil_rst_n``      in    1                west   AXI4-Lite reset, active low, asynchronous
``axil_clk_out``    out   1                west   forwarded ``axil_clk``, 1,360 ps
``in_valid``        in    ``LANES``        west   one tuple valid per lane
``in_data``         in    128 x ``LANES``  west   lane n in bits 128n+127 to 128n
``in_ready``        out   1                west   one ready for the whole beat, registered
``eg0_valid``       out   1                south  line valid, lanes 0 to ``(LANES + 1) / 2 - 1``
``eg0_data``        out   536              south  egress word
``eg0_ready``       in    1                south  line taken
``eg1_valid``       out   1                south  line valid, the lanes above port 0's
``eg1_data``        out   536              south  egress word
``eg1_ready``       in    1                south  line taken
``s_axil_awvalid``  in    1                west   write address valid
``s_axil_awready``  out   1                west   write address ready
``s_axil_awaddr``   in    12               west   write byte address
``s_axil_wvalid``   in    1                west   write data valid
``s_axil_wready``   out   1                west   write data ready
``s_axil_wdata``    in    32               west   write data
``s_axil_wstrb``    in    4                west   byte strobes
``s_axil_bvalid``   out   1                west   write response valid
``s_axil_bready``   in    1                west   write response ready
``s_axil_bresp``    out   2                west   OKAY or SLVERR
``s_axil_arvalid``  in    1                west   read address valid
``s_axil_arready``  out   1                west   read address ready
``s_axil_araddr``   in    12               west   read byte address
``s_axil_rvalid``   out   1                west   read data valid
``s_axil_rready``   in    1                west   read data ready
``s_axil_rdata``    out   32               west   read data
``s_axil_rresp``    out   2                west   OKAY or SLVERR
``scan_en``         in    1                west   scan shift enable
``scan_in``         in    16               west   chain inputs
``scan_out``        out   16               west   chain outputs
=================== ===== ================ ====== ===================================================

The AXI4-Lite ports are sampled and driven on ``axil_clk`` and timed from
``axil_clk_out``, so a master must run from that pin. There is no PROT signal. All
other functional ports are on ``clk``.

Ingress
-------

A lane's 128 bits are ``{payload[63:0], key[63:0]}``, key in the low bits. A tuple is
accepted for lane n in a cycle with ``in_valid[n]`` and ``in_ready`` high. Lanes are
independent in their valids but share the beat, so ``in_ready`` high with
``in_valid[n]`` low simply sends no tuple on lane n. ``in_ready`` is high only when
``CTRL.ENABLE`` is 1, initialization is over, no flush runs, no lane queue is above
its threshold and no commit beat is due. A cycle with ``in_ready`` low is an empty
beat. A tuple is hashed with the map of the epoch that counts the commit beats ahead
of its own beat.

Egress
------

``eg*_valid`` and ``eg*_ready`` form a plain valid/ready handshake. While valid is
high and ready is low, the word holds. Lines of one lane leave in the order in which
the lane built them. Lines of different lanes on one port may come in any order.

============ ======= ==============================================================
Bits         Width   Field
============ ======= ==============================================================
511:0        512     four tuples, tuple 0 (oldest) in 127:0, each {payload, key}
520:512      9       leaf
529:521      9       epoch of the newest tuple in the line
531:530      2       tuple count less one
534:532      3       source lane (absolute lane number)
535          1       reserved, 0
============ ======= ==============================================================

Tuple positions past the count in a short line are all zero. Every
tuple of a line belongs to the line's leaf under the map of its own epoch. A line
holds four tuples, except a partial line of the leaf's staged tuples (one to three) and
a leaf's first line after reset or a flush step, which holds ``1 + leaf[1:0]`` tuples
unless the pool still held the leaf then. A flush step sends a partial line, and so
does a commit of a leaf with three staged tuples. One or two staged tuples of the
split leaf are held, and the leaf's next tuple in that lane sends them, tagged with the
epoch of the newer one, and is staged itself. After a commit, the split leaf and the
new leaf close every line of the new map at four tuples.

Hashing, map and leaf state
---------------------------

The base partition is ``p = (base * key mod 2^64) >> 57``, and a rehash bit is
``r(s) = bit 63 of (seed[s] * key mod 2^64)``. Every multiplier is odd.

============ ====== ======================================================
Bits         Width  Map entry field
============ ====== ======================================================
0            1      ``split1``
1            1      ``split2_left``
2            1      ``split2_right``
5:3          3      ``seed1``
8:6          3      ``seed2_left``
11:9         3      ``seed2_right``
20:12        9      ``leaf0``
29:21        9      ``leaf1``
38:30        9      ``leaf2``
47:39        9      ``leaf3``
49:48        2      version
63:50        14     reserved, 0
============ ====== ======================================================

After a core reset entry p holds ``leaf0`` = p and zeros elsewhere. With
``b1 = r(seed1)``, ``bl = r(seed2_left)`` and ``br = r(seed2_right)`` the leaf
position is:

* 0 at level 0, if ``split1`` is 0.
* If ``split1`` is 1 and ``b1`` is 0: with ``split2_left`` position 1 if ``bl`` is
  1, else 0, at level 2, and without it position 0 at level 1.
* If ``split1`` is 1 and ``b1`` is 1: with ``split2_right`` position 3 if ``br`` is
  1, else 2, at level 2, and without it position 2 at level 1.

The leaf is the entry's leaf at that position, and it is splittable at level 0 or 1.
The engine splits a reported leaf as follows, and every split adds 1 to the version
(mod 4):

* level 0 (position 0): ``split1`` = 1, ``seed1`` = chosen seed, ``leaf2`` = new leaf.
* level 1, position 0: ``split2_left`` = 1, ``seed2_left`` = chosen, ``leaf1`` = new.
* level 1, position 2: ``split2_right`` = 1, ``seed2_right`` = chosen, ``leaf3`` = new.

A 3-bit counter ``seed_next`` starts at 0. A level-0 split chooses ``seed_next``. A
level-1 split chooses ``seed_next + 1`` if ``seed_next`` equals the entry's ``seed1``,
else ``seed_next``. Then ``seed_next`` becomes the chosen seed plus 1 (mod 8). The
n-th commit after a core reset takes leaf ``127 + n`` and moves the epoch to n
(mod 512). After leaf 511 the pool is empty and no further commit is made.

A lane keeps a 32-bit record per leaf: fill (bits 1:0), running count (17:2,
saturating at 65,535), started (19), the epoch of the newest staged tuple (28:20), base
(30:29, the slot of the oldest staged tuple) and held (31, the staged tuples came before
a commit of the leaf), bit 18 0. A lane reports a crossing for every tuple whose leaf is splittable
and whose running count after the tuple is at or above the threshold, unless the
pool is empty.

Lane ports
----------

Every lane port is on the lane's south edge, every input comes from a top flop and
every output goes to one. ``LINE_CREDITS`` is 4.

=================== ===== ======= ======================================================
Port                Dir   Width   Meaning
=================== ===== ======= ======================================================
``clk``             in    1       core clock
``rst_n``           in    1       synchronous core reset from the top, active low
``in_valid``        in    1       tuple beat
``in_commit``       in    1       commit mark
``in_flush``        in    1       flush-step mark
``in_data``         in    128     tuple or mark data
``bc_valid``        in    1       one configuration write
``bc_addr``         in    4       0 base, 1 threshold (15:0), 2 pool empty (bit 0),
                                  8 to 15 seed 0 to 7
``bc_data``         in    64      value
``xr_valid``        out   1       the report register holds a report
``xr_part``         out   7       base partition
``xr_leaf``         out   9       reported leaf
``xr_pos``          out   2       leaf position in the entry
``xr_entry``        out   64      map entry as read
``ln_valid``        out   1       one line pushed in this cycle, using one credit
``ln_data``         out   512     four tuples, tuple 0 in 127:0
``ln_tag``          out   20      leaf (8:0), epoch (17:9), count less one (19:18)
``ln_credit``       in    1       one credit returned
``st_queue_high``   out   1       line queue holds 44 lines or more
``st_busy``         out   1       clearing map and leaf state after reset
``st_idle``         out   1       no beat in the pipeline, queue and output buffer empty,
                                  all credits back
``scan_en``         in    1       scan shift enable
``scan_in``         in    2       two chains
``scan_out``        out   2       two chains, stitched in the layout
=================== ===== ======= ======================================================

A beat on ``in_`` is one of three kinds, and a mark goes to every lane in the same
beat:

=========== =========== ========== ======================================================
Beat        in_commit   in_flush   in_data
=========== =========== ========== ======================================================
tuple       0           0          {payload, key}, with ``in_valid`` per lane
commit      1           0          partition (6:0), split leaf (15:7), new entry
                                   (127:64), ``in_valid`` 0
flush step  0           1          leaf (8:0), ``in_valid`` 0
=========== =========== ========== ======================================================

A commit writes the entry into the map, steps the lane's epoch, clears the split
leaf's running count and sets its started bit. It sends three staged tuples of the
leaf as a partial line tagged with the record's epoch, and holds one or two until the
leaf's next tuple, which sends them in the same way. A flush step sends the staged
tuples as a partial line and clears its leaf's fill and held bits, without the map
write, the epoch step and the count clear. It clears the started bit, or sets it in a
leaf that the pool still holds (``128 + epoch`` or above). The report register
keeps the newest report and is cleared by every commit beat. The lane pushes a line
only with a credit, starts with 4 credits, and gets one back for every
``ln_credit`` pulse. The lane's configuration copies reset to the register reset
values.

Registers
---------

The registers are 32 bits wide at byte offsets. Address bits 1:0 are ignored.

========== ============== ========== ============= ===================================================
Offset     Name           Access     Reset         Fields
========== ============== ========== ============= ===================================================
0x000      CTRL           RW         0x00000000    [0] ENABLE, [1] FLUSH (write 1 starts a flush,
                                                   reads 0)
0x004      STATUS         RO         see below     [0] HASH_LOCKED, [1] INIT_BUSY, [2] FLUSH_BUSY,
                                                   [3] FLUSH_DONE, [4] POOL_EMPTY, [5] INGRESS_READY
0x008      THRESHOLD      RW         0x00001000    [15:0] threshold, 4096
0x00C      EPOCH          RO         0x00000000    [8:0] commits since core reset, mod 512
0x010      NEXT_LEAF      RO         0x00000080    [9:0] next free leaf, 512 when the pool is empty
0x014      ID             RO         0x52460108    [31:16] 0x5246, [15:8] 0x01, [7:0] ``LANES``
0x020      BASE_LO        RW, hash   0x7F4A7C15    base multiplier [31:0], bit 0 reads 1
0x024      BASE_HI        RW, hash   0x9E3779B9    base multiplier [63:32]
0x040      SEED0_LO       RW, hash   0x1CE4E5B9    seed 0 [31:0], bit 0 reads 1
0x044      SEED0_HI       RW, hash   0xBF58476D    seed 0 [63:32]
0x048      SEED1_LO       RW, hash   0x133111EB
0x04C      SEED1_HI       RW, hash   0x94D049BB
0x050      SEED2_LO       RW, hash   0x6659FD93
0x054      SEED2_HI       RW, hash   0xD6E8FEB8
0x058      SEED3_LO       RW, hash   0x78BD642F
0x05C      SEED3_HI       RW, hash   0xA0761D64
0x060      SEED4_LO       RW, hash   0xA0B428DB
0x064      SEED4_HI       RW, hash   0xE7037ED1
0x068      SEED5_LO       RW, hash   0x9C88C6E3
0x06C      SEED5_HI       RW, hash   0x8EBC6AF0
0x070      SEED6_LO       RW, hash   0x75374CC3
0x074      SEED6_HI       RW, hash   0x589965CC
0x078      SEED7_LO       RW, hash   0xC47D124F
0x07C      SEED7_HI       RW, hash   0x1D8E4E27
========== ============== ========== ============= ===================================================

Unlisted bits read 0. After a core reset STATUS reads INIT_BUSY = 1 and all other
bits 0, until the lanes have cleared their state, at most 140 ``clk`` cycles after
``rst_n`` rises. FLUSH_BUSY is 1 from the flush write until the flush is done.
FLUSH_DONE is set when a flush completes and cleared by the next FLUSH write or a core
reset. POOL_EMPTY is set after the commit that takes leaf 511. INGRESS_READY shows the
current ``in_ready``. The ID reads 0x52460105 with five lanes.

The rules of the register file are these:

* HASH_LOCKED is set by the first write after a core reset that writes
  ``CTRL.ENABLE`` = 1 (byte 0 strobed, bit 0 set), and is cleared only by a core
  reset. Clearing ENABLE later does not clear it.
* A write to a hash register while HASH_LOCKED is 1 returns SLVERR and changes
  nothing.
* A read or write of an unlisted offset, and a write to a read-only register,
  returns SLVERR and changes nothing. Such a read returns 0.
* A write of CTRL also writes ENABLE from bit 0, so a flush write should carry the
  ENABLE value that software wants after the flush.
* WSTRB is honoured per byte on RW registers. A write with no strobe to an RW
  register that accepts writes returns OKAY and changes nothing.
* A write takes effect in the ``axil_clk`` cycle after its address and data are in
  and the previous B has been taken. A read takes the register's value in the cycle
  after its address is in and the previous R has been taken, and never waits for a
  write. When both fall in one cycle, the read returns the old value. Every accepted
  write gives exactly one B response, and every read exactly one R response, in
  order.
* Each change of the base multiplier, a seed or the threshold reaches every lane as
  exactly one configuration write. A write of either half of BASE or a SEED sends the
  whole 64-bit value with the other half unchanged.

When requests meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, any of the outcomes named is correct.

================================== ===========================================================
Case                               Outcome
================================== ===========================================================
Same leaf on consecutive beats     Every tuple sees the updates of all tuples ahead of it in
of one lane                        its lane, as if the lane took one tuple at a time. Lines
                                   hold the tuples in beat order.
Same leaf-state word (leaves 2w    The same as for one leaf. Neither leaf's record is
and 2w+1) on consecutive beats     changed by the other's update.
Two crossings in one cycle in      The engine takes them round-robin, and the order is free.
different lanes                    Each commit is checked against the version table. A report
                                   for a partition that has just been split is stale and is
                                   dropped, and the lane reports again with the next tuple of
                                   a leaf still at or above the threshold. Both leaves split
                                   in the end if they stay above the threshold.
Two lanes report the same leaf     The leaf splits once. The second report is cleared by the
                                   commit beat or dropped as stale.
A tuple of a leaf with held        The held tuples leave as a partial line with their epoch
tuples                             in the tuple's beat, and the tuple is staged as the first
                                   of the leaf's next line. Lines that the lane builds in
                                   later beats come after them, and lines of other leaves
                                   built between the commit and that beat come before.
Another commit of a leaf whose     They stay held, with their own epoch, until the leaf's next
tuples are held                    tuple or a flush step sends them.
Lines of several lanes wait for    The lane whose line queue holds the most lines goes first,
one egress port                    and lanes that hold equally many go round-robin. A lane
                                   whose buffered line has been passed over 16 times goes
                                   next, after any other lane of its port passed over as
                                   often (round-robin among them). The counts reach the
                                   merge three cycles late, so the order between lanes is
                                   free within that bound. Lines of one lane keep their
                                   order.
A commit and a flush step due in   The commit goes first and the flush step in the next beat
one beat                           that is not held.
A flush and a full queue           Flush steps and commits wait while any lane's queue holds
                                   44 lines or more, and nothing is lost. FLUSH_BUSY stays 1.
A FLUSH write during a flush       OKAY. ENABLE is written from bit 0, and the running
                                   flush goes on without a restart.
An AXI4-Lite write and read of     A read accepted with the write's last beat returns the
one register in one cycle          old value, unless an earlier R is still waiting.
A hash write after the first       SLVERR, no change, no configuration write. Hashing and the
enable                             map are unchanged.
A threshold change at any time     OKAY. It reaches all lanes as one configuration write that
                                   is not tied to an ingress beat. A tuple accepted more than
                                   12 ``clk`` cycles before the write takes effect is compared
                                   with the old value, and one accepted after the write's B
                                   response with the new value. Afterwards a leaf at or above
                                   a lowered threshold reports with its next tuple. A report
                                   made before a raise may still commit.
A report while the pool is empty   Dropped by the engine. No commit, no epoch step. The lanes
                                   stop reporting when pool empty reaches them.
A core reset in mid-transfer       Tuples accepted before it, staged tuples and queued lines
                                   are lost, ``in_ready`` and ``eg*_valid`` fall, and a line
                                   shown on an egress port is withdrawn. AXI4-Lite readies
                                   fall, the register file returns to its reset values, and a
                                   pending B or R response is given exactly once. If a read
                                   accepted before the reset is answered after it, its data
                                   may be the value before or after the reset. A write that
                                   takes effect before the core reset reaches the
                                   ``axil_clk`` domain, where it also drops the readies, is
                                   cleared by the reset. A write with a beat or its previous
                                   B response still outstanding then takes effect on the
                                   reset register file.
An AXI4-Lite reset in              Pending responses and writes that have not taken effect
mid-transfer                       are dropped, readies fall. A write that has taken effect
                                   stays. The core and its traffic go on.
An access in the first cycle       Not accepted. The AXI4-Lite readies rise within three
after a reset                      ``axil_clk`` cycles after the release, once the
                                   synchronized reset has ended in that domain, and the
                                   access is then accepted against the reset values. After a
                                   core reset ``in_ready`` stays low until INIT_BUSY has
                                   cleared and ENABLE is set.
================================== ===========================================================

No port accepts a transfer while the logic behind it is in reset. The minimum reset
lengths are given in the specification.
