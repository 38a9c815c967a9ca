rfc_lane run 10: static drop on the rails beside the macros
===========================================================

The first whole sign-off run found a static drop of 1.02% on VDD and 1.29% on VSS, against
the specification's 0.75% for a lane, with the lane fed over its M6 straps::

    drop/VDD  1.0201 % (at most 0.75), 7.14 mV at macro_clock_buffer_0 (50.49, 52.38)
    drop/VSS  1.292 % (at most 0.75), 9.04 mV at macro_clock_buffer_0 (50.49, 52.11)

The average drop was only 0.69 mV, so the grid as a whole was sound and the misses were
local. The worst points all lay at the ends of row pieces that stop at a macro's 2 um
halo: beside ``u_leaf_0`` (the BUFx12f that clocks it, 45 uW), at the west end of the
queue channel and beside ``u_queue_lo``. Such a piece is fed from one side only, and with
M5 straps 5.4 um apart the nearest via stack could be 4.5 um away, on M1 and M2 rails of
18 nm that measure about 28 ohm/um together. The rail currents in ``ir/VDD.current.csv``
showed some 45 uA flowing 4.2 um along the rail to the buffer, about 5 mV of the 7. The
leaf-state macros came next (5.8 mV at their pins): each is 8.36 um wide and had a single
strap of each net to take its 12.6 mA.

The M5 straps now stand 2.7 um apart. The old positions stay, one strap pair is added
midway, and the M6 straps, which the top joins from M7, are unchanged. A rough model of
the rails had put the worst rail end at 2.5 to 2.8 mV with this pitch, where 3.6 um still
left 5.2 mV. Each leaf-state macro now has three straps of each net.

=============================== ============== ==============
Figure                          M5 at 5.4 um   M5 at 2.7 um
=============================== ============== ==============
Worst drop, VDD                 1.02% (7.14)   0.59% (4.14 mV)
Worst drop, VSS                 1.29% (9.04)   0.45% (3.18 mV)
Average drop                    0.69 mV        0.31 mV
Overflowing edges after grt     24             36
Router violations               0              0
Final WNS at SS, hold at FF     +21.0, +9.4    +23.4, +9.3 ps
Sign-off setup, hold            +31.3, +9.7    +29.2, +8.9 ps
Cells, SLVT share               45,806, 14.6%  45,631, 14.4%
=============================== ============== ==============

The worst point is still the buffer beside ``u_leaf_0``, now 1.1 mV under the limit. The
straps take 11% of M5 in place of 6%, and the global router's M5 capacity fell by 11%,
but M5 was only 22% used. The overflow rose from 24 to 36 edges of one track each (30 on
M6, 3 on M2, 3 on M4): 26 over ``u_stage_1``, at its pin edge and its east side, and 8 at
the pin edge of ``u_stage_3``, where the M6 straps were not touched. The placement is routability driven and sees the grid, so this count
moves with any change (runs 05 and 08). The detailed route is clean.
