rfc_top run 04: the hardened lane's views, west band regions
=========================================================

From this run on the top read the lane's hardened views (routed lane, clock tree
path from its final timing model). Their abstract is 189.270 um by 154.710 um, the
lane's core of 188.838 um by 154.170 um with its margins, so the die grew to
851.958 um by 596.430 um and the notch to 383.184 um by 327.780 um from
(468.774, 268.650). Lane columns now repeat every 200.880 um.

The first run on these views failed in the route after repair::

    [INFO GRT-9011] Tightest area (38.8, 307.8) (41.0, 310.1) um: 164% of what
    detailed routing can fill; 1.5% of the die is above 100%.
    [ERROR GRT-0232] Routing congestion too high.

That spot is the west band where the ingress pins of lanes 4 to 7 begin. The split
engine's region filled the band behind the AXI4-Lite and scan pins from the ingress
strip to the lanes, so the AXI4-Lite registers, which may not enter it, had to sit
above or below it, and their wires crossed the ingress there. With the region
narrowed to x 30 to 59 um they stay beside their pins:

================================ ============== ==============
Figure                           engine x 12-59 engine x 30-59
================================ ============== ==============
Placed WNS / TNS                 -681 / -247 ns -399 / -218 ns
Clock tree WNS / TNS             -712 / -382 ns -461 / -333 ns
Global route                     failed         1,920 edges
Worst gcell after repair         164%           115%
Routed WNS / TNS                 -              -445 / -311 ns
SLVT after global route          -              25.3%
Cells after global route         -              143,559
================================ ============== ==============

Lane clock pins after ``post_cts_tree.tcl``: within -15.6 to +15.7 ps of their aims
(two lanes took one delay cell each).

Largest failing groups after global routing, by count::

    1214  -202 ps  u_egress_low.capture_line -> u_egress_low line buffers
     706  -116 ps  in_data -> u_ingress.port_data
     444  -344 ps  u_egress_high.entry_select -> u_egress_high.eg_data
     386  -259 ps  u_egress_high.entry_select -> u_egress_high.skid_data
     241  -214 ps  u_egress_high.eg_data -> eg1_data
     165  -310 ps  u_split_engine.middle_report -> ready_report
     163  -306 ps  u_config_broadcast.source_data -> middle_data

Port 0's line buffers sit by its merge below lane 2, so lane 0's lines travel about
400 um in their one cycle from capture; port 1's merge needs the register stage of
run 02; the split engine and broadcast pipelines cross the die in two stages each.

A further try put each lane's middle pipeline registers (ingress, broadcast, reports,
status) in a region halfway along the bands between the split engine and the lane.
Placement and the tree improved a little (-350 ps and -431 ps), but the middle hops
failed as before (-317 to -435 ps after global routing), overflow rose to 4,954 edges
and TNS after routing to -511 ns, so it was not kept. In both runs the repair after
global routing made TNS worse (-217 to -311 ns here, -283 to -511 ns there).

These runs used a copy of the flow in which the scan swap keeps each flop in its
placement region; without that the chains are ordered before the regions apply (run
03). Not done: detailed routing, sign-off timing and IR, the fast-corner hold, which
the scan_en multicycle of the constraints still spoils (-4,000 ps).
