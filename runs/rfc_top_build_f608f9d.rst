rfc_top build from an empty folder at f608f9d
=============================================

This run built both levels with ``make final-rfc_top`` in a fresh checkout of commit
f608f9d, as CI does, to see how far the committed top gets and how long it takes. The
lane came out of its stamped stages unchanged from the lane's own runs. The top's own
flops were not yet in the scan chains at this commit.

The top synthesized to 57,800 cells (30,786 registers, 11,341 um2) with the lanes as
black boxes. Every stage up to global routing ran in under four minutes of wall time
on eight threads. The global route had no overflow.

================= ========== ========== ========== ========== ========== ==========
Stage             Setup WNS  Setup TNS  Hold FF    Cells      Cell area  SLVT
                  SS (ps)    SS (ns)    (ps)                  (um2)
================= ========== ========== ========== ========== ========== ==========
Floorplan         +82.5      0          -16.2      57,790     11,340     2.7%
Placement         -447.5     -183.9     -4.0       78,199     13,183     23.3%
Clock tree        -551.5     -298.3     +0.7       94,662     15,000     18.4%
Global route      -674.7     -626.5     +0.8       136,137    18,361     29.3%
================= ========== ========== ========== ========== ========== ==========

The worst paths after global routing are single register hops with no logic between
far apart registers, and the top's own clock latency::

    -674.7  u_split_engine.capture_report[182] -> u_split_engine.middle_report[182]
    -659.5  u_config_broadcast.source_data[4]  -> u_config_broadcast.middle_data[132]
    -657.6  g_lane[3].u_lane                   -> scan_out[7]
    -609.0  u_clock_reset.core_rst_n           -> u_ingress.lane_valid[2]
    -599.6  eg1_ready                          -> u_egress_high.skid_valid
    -531.5  axil_rst_n                         -> u_clock_reset.u_axil_sync.meta

The reset ports fail their 680 ps maximum delay because their input delay is written
from the mean clock arrival, about 1,160 ps at this top, which the maximum delay then
counts as data time. The hops of the report and broadcast pipelines cross from the
west band to the far lanes in one cycle. Repair then brought SLVT over the 28% limit
(29.3%) while it chased them.

Detailed routing did not converge. It started from 136,000 violations and was at
3,637 after ten of its 64 iterations and 50 minutes, when the session had to move on.
No GDS, final netlist or whole sign-off run of the top exists from this build. Later
commits add the top's scan stitching and strips for its port registers (top runs 02
and 03), and are not yet built from an empty folder.

Build at 2b7236c
----------------

The same build from an empty folder at 2b7236c, with the top's scan stitching, the port
register strips and the hardened lane's views, reached global route only with the
router allowed past congestion. Its stage reports read::

    stage 4_cts: setup WNS -1164.1 TNS -1088039.4, hold WNS -4019.8 (fast)
    stage 5_1_grt: setup WNS -2355.8 TNS -2876658.9, hold WNS -3600.5 (fast)
    grt: 16098 overflowing edges, SLVT 30.4%

The hold figure comes from paths from ``scan_en``, whose multicycle in the flow's
constraints counts its hold in the wrong clock's cycles, and the placement suffers
because the scan swap drops each flop's placement region before the chains are
ordered (runs/rfc_top_04_hardened_lane.rst). Both are open. The top's own runs in a
scratch build with a fix of the scan swap reached -445 ps after global routing.
