Integration notes
=================

Tamworth-RFC is delivered as one hardened block, ``rfc_top``, for the chip's
analytics accelerator, one instance per HBM stack. It is an L-shaped block of
856 um by 597 um with a 385 um by 328 um notch at the north-east for the HBM
controller. Inside it, eight copies of the hardened lane ``rfc_lane`` are placed
with one netlist, one abstract and one budget set.

Hand-off views
--------------

``make`` builds every view from a clean checkout.

============== =================================================================
View           Content
============== =================================================================
GDS            merged layout of the top and the eight lanes, with the macros
LEF            abstract of ``rfc_top``: L-shaped outline, pins, blockages to M9
Liberty        timing models at the SS, TT and FF corners
Netlist        routed Verilog netlist of ``rfc_top`` with the lane as a module
SPEF           extracted parasitics of the top and of the lane
SDC            constraints of the modes ``func`` and ``shift``
============== =================================================================

The SRAM macros have a typical view only. Every figure that depends on them,
including the SS and FF Liberty arcs through the lane's SRAM paths and the IR map,
is an estimate made with a 10% derate and the specification's macro power figures.

Clocks and resets
-----------------

The chip drives ``clk`` at 680 ps. The block makes ``axil_clk`` at 1,360 ps from it
with a clock gate, and its phase against ``clk`` is not known after a reset, so the
block forwards it on ``axil_clk_out`` at the west edge. The AXI4-Lite master on the
chip must run from ``axil_clk_out``, and its paths are budgeted from that pin with
750 ps outside the block. One ``axil_clk`` period can stretch to 2,040 ps at a core
reset, and none is ever shorter than 1,360 ps.

``rst_n`` and ``axil_rst_n`` are active low and may be asserted and released
asynchronously. The block synchronizes both. ``rst_n`` must stay low for at least
8 ``clk`` cycles, and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles. At power-up
both must be high for at least 4 ``clk`` cycles after the clock starts and then be
asserted for at least those lengths. The ``axil_clk`` divider runs free and takes a
known state only when the core reset is asserted after having been high, so without
this sequence ``axil_clk_out`` stays unknown in a four-state simulation. The AXI4-Lite
master should share ``axil_rst_n``. After ``rst_n`` the block needs about 130 cycles
to clear its state before ``in_ready`` can rise, and software must set
``CTRL.ENABLE``.

Scan
----

The block has full scan with 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the west edge, shifted on ``clk`` at 200 MHz with ``scan_en`` high. Chain ``2n + c``
passes chain ``c`` of lane ``n`` and then top flops. The test enable of every clock
gate, inferred by synthesis or instantiated in the RTL, is on ``scan_en``, so
``axil_clk`` runs with ``clk`` in shift. The macros are
outside the chains.

Outline and pins
----------------

Pins lie only on the west edge (ingress, AXI4-Lite, clock, resets, forwarded clock
and scan) and on the south edge (both egress ports). The notch edges and the rest of
the outline carry none. The ingress and the AXI4-Lite interface should therefore come
from the west and the egress consumers sit to the south. The block routes signals on M1 to
M7 and its supply on M8 and M9, and its LEF blocks all nine layers over the outline.

Power
-----

M8 (horizontal, 1.68 um every 5.4 um) and M9 (vertical, three 2.0 um straps of each net
every 20 um) carry the block's supply. Each net's M9 straps are centred on its bump columns, and the IR analysis takes its sources from a bump grid at
``x = 25 + 50 i`` and ``y = 25 + 50 j`` um from the block's lower-left corner,
leaving out the notch, with VDD in even columns and VSS in odd ones. A chip whose
bumps lie elsewhere must rerun the block's IR analysis with its own positions. The
block's static IR limit is 2.5% a rail, shared as 0.75% in the lane and 1.75% at the
top.

What was checked
----------------

The block is signed off with ``signoff`` at each level, and the flat timing across
both levels with extracted parasitics is run by the project's own script. The README
states the current result. Timing through the SRAMs and the IR drop rest on typical
SRAM models and are estimates.
