rfc_lane run 01: floorplan and global route congestion
=======================================================

The trial synthesis of the lane RTL gave 37,084 instances (39,775 cells by the
synthesis estimate, buffers left to layout included), 8,264 registers and 5,870 um2
of cells beside 12,462 um2 of macros. At 63% of cells and macros over the core the
floorplan stage made a core of 188.838 um by 154.170 um (29,113 um2), within 1% of
the plan's 190 um by 155 um.

The first layout put the line queue flush with the east edge, 15 um above the south
edge. That left 8.6 um between the queue and the staging row, which the floorplan
blocked for placement, and every wire from the west half to the staging channels and
the queue channel squeezed through it. Global routing ended with 98 overflowing
edges, most on M6 at (102 to 119, 63 to 70) um::

    violation type: Horizontal congestion
        comment: capacity:25 usage:27 congestion:2
        bbox = (118.5600, 69.5400) - (119.1300, 70.1100) on Layer -

Moving the queue flush to the south edge only moved the crowd to the pins under it
(108 edges on M6 along y = 0 to 10 um), and midway between the south edge and the
staging row it left 63, on M6 over ``u_stage_3``. The cause was where the queue's
channel sat, not its height: the line is assembled from the reads of all three
staging pairs, and those reads crossed the staging macros on M6 to reach a channel
at the east edge. The queue pair now sits with its channel under the logic column
between the second and third staging pairs, midway between the south edge and the
staging row, and only gaps beside macros (where row pieces get no taps) are blocked,
not those above and below. The leaf-state pair moved west with it. Overflow fell to
5 edges, all on M6 at the pin edge of ``u_stage_1`` (capacity 6, usage 7).

The project's floorplan check failed on this placement: the staging macros lay
0.024 um above the core, since the macro placer snapped them up to a track. The
staging row now starts on a whole row below the top, and the check passes.

The RTL changed between the first two columns (the multiply-shift was cut into
slices), so only the overflow compares across all four.

================================ ========== ========== ========== ==========
Figure                           east, 15   south, 0   east,      column,
                                 um up      um up      midway     midway
================================ ========== ========== ========== ==========
Overflowing edges after repair   98         108        63         5
Placed WNS at SS (ps)            -20.5      -27.2      +22.1      -28.1
WNS after global route (ps)      +18.0      +23.8      +21.5      +14.5
Utilization after global route   68.1%      68.0%      68.4%      68.2%
================================ ========== ========== ========== ==========

Open: the 5 overflowing edges at ``u_stage_1``. Detailed routing cleared them (run 03).

The check was also run on a copy of the placed DEF with ``u_staging.u_stage_2``
turned from MY to MX, and failed as it should::

    FAIL macro u_staging.u_stage_2/u_macro (fakeram_256x128) is FS, not one of ['FN', 'N']
    floorplan check failed
