Flat timing and budget report checks
====================================

Flat timing (scripts/flat_timing.tcl) runs in sta, one corner and one mode a session. It reads the kit's
Liberty of that corner with the macros' typical view, links the top's netlist to the lane's, reads the top's
SPEF and the lane's SPEF once for every instance with ``read_spef -path``, and then the top's SDC with clocks
propagated. The 5% derates and the 10% on the macros are set again after the SDC. Every lane, every port
group of every lane (as in the lane budget file) and the top's own paths get a path group, so each context
has its own WNS, TNS and worst hold. Functional mode holds ``scan_en`` at 0. Shift leaves it free, because
OpenSTA passes no edge through a clock gate whose test enable is held at 1.

The same script times the lane alone against its own constraints (``FLAT_LEVEL=rfc_lane``), which gives the
budgeted slack of each port group. scripts/budget_report.py sets that against the flat slack of the group in
every instance found by master name.

Lane alone
----------

These runs used the lane's final netlist and SPEF from the flow. The flow's own report of the same database
reads 23.4 ps setup at SS and 9.3 ps hold at FF, so the two agree within 0.2 ps.

====== ===== ============== ============ =============
Corner Mode  Setup WNS (ps) Setup TNS    Hold WNS (ps)
====== ===== ============== ============ =============
SS     func  23.6           0.0          21.5
FF     func  201.1          0.0          9.3
SS     shift 2913.3         0.0          21.5
FF     shift 3822.1         0.0          9.3
====== ===== ============== ============ =============

Top with eight lanes
--------------------

The top had not been routed when these runs were made, and build/rfc_top did not exist. We took the top's
database after global routing from a trial run of the top flow, wrote its netlist, and estimated its wires
from placement. Every figure of the top below therefore rests on estimated wires.

In every instance the lane's internal paths come out exactly as in the lane alone (23.6 ps setup and 21.5 ps
hold at SS, 201.1 ps and 9.3 ps at FF), which shows that the flat session times the lane's own paths as its
own sign-off does.

The figures are in ps. The worst lane port is the worst setup slack over every port group of every
instance.

====== ===== ================ ========= ============= ======================== =========
Corner Mode  Design setup WNS TNS       Top setup WNS Worst lane port setup    Hold WNS
====== ===== ================ ========= ============= ======================== =========
SS     func  -814.3           -363,652  -797.9        -814.3, lane 3 scan_out  -46.0
FF     func  -490.8           -14,544   -490.8        -478.0, lane 3 scan_out  -37.1
SS     shift -460.2           -902      -460.2        423.6, lane 3 scan_en    -46.0
FF     shift -3.3             -3.3      -3.3          2120.7, lane 3 scan_en   -37.1
====== ===== ================ ========= ============= ======================== =========

Every negative hold slack is in the top's own paths. The worst hold at a lane port is 42.9 ps at SS
(``ln_*`` of lane 4) and 8.8 ps at FF (``bc_*`` of lane 6). At the lane ports, the scan ports fail setup in
functional mode. Their 100 ps outside budget does not cover the wire between the west edge and the lanes
under the notch, and lanes 2 and 3 miss by 345 to 814 ps at SS. ``ln_*`` of lane 1 fails by 86.2 ps at SS.
Both are for the rebudget. The shift rows were run before the lane's files were copied for the functional
runs, from the same files.

Checks that must fail
---------------------

Each of these inputs made the scripts stop with exit code 1:

=============================================== ================================================================
Input                                           Message
=============================================== ================================================================
flat timing, top SPEF missing                   ``FAIL missing input build/flat/trial_top/grt/missing.spef``
flat timing, one macro's timing view left out   ``FAIL no timing view for 1 masters: fakeram7_64x256``
budget report, lane 5 taken out of the SS table ``FAIL rfc_top SS: no row for g_lane[5].u_lane port group in_*``
budget report, no top netlist                   ``FAIL missing top netlist build/rfc_top/6_final.v``
=============================================== ================================================================

Limits and what was not run
---------------------------

OpenSTA keeps one parasitic network for a net that crosses into a lane, the top's, so the lane's own wire
from its pin to its port buffer is left out. In the lane's SPEF those wires are at most 1.04 fF
(``xr_entry[56]``) and 0.15 fF on average, which is below a picosecond on a BUFx2. The macros have a typical
view only, so all figures are estimates.

Flat timing of the routed and extracted top, and the budget report on it, were not run, because the top had
not been routed. The budget report in runs/ was made from the trial top and says so.

Routed top, commit d7bffb9
--------------------------

The first flat run on the routed top: the top's final netlist and SPEF, and the lane's for each of the
eight instances. Functional mode takes the chain hops as false paths, as the sign-off constraints do, so the
lanes' scan port groups have no path at the top; the budget report lists them as not compared.

============ ====== ================ ============== ==========
Level        Corner Mode             Setup WNS (ps) Hold WNS (ps)
============ ====== ================ ============== ==========
rfc_lane     SS     func             +23.6          +21.5
rfc_lane     FF     func             +201.1         +9.3
rfc_top      SS     func             -270.3         +36.5
rfc_top      FF     func             +85.9          +11.0
rfc_top      SS     shift            +453.7         +21.5
rfc_top      FF     shift            +555.1         +4.1
============ ====== ================ ============== ==========

The top's TNS at SS is -29.1 ns. Sign-off of the same layout, which times the lanes from their Liberty views,
reads -290.5 ps. The one lane port context with negative flat slack is ``ln_*`` of lane 3 at SS
(-60.3 ps against a budgeted +132.6 ps), the lane's line outputs to port 0's capture registers. Its cause
was not analysed in this run (runs/budget_report.rst).

Run p (4a76b75)
---------------

``make hierarchy-checks`` on the signed-off lane and run p's top, both levels extracted, every
lane instance read with its own parasitics:

============ ====== ================ ============== ==========
Level        Corner Mode             Setup WNS (ps) Hold WNS (ps)
============ ====== ================ ============== ==========
rfc_lane     SS     func             +23.6          +21.5
rfc_lane     FF     func             +201.1         +9.3
rfc_top      SS     func             -96.9          +35.0
rfc_top      FF     func             +68.0          +5.6
rfc_top      SS     shift            +489.1         +20.3
rfc_top      FF     shift            +573.1         +5.6
============ ====== ================ ============== ==========

The top's TNS at SS is -9.5 ns on 850 ends. Sign-off of the same layout, which times the lanes from
their Liberty views, reads -100.5 ps on 458 ends (-5.5 ns). The hold buffers that left lane 3's
line outputs 190 ps over their hold need at FF in run k are gone, and the one lane port context with
negative flat slack is now ``ln_*`` of lane 0 at SS, -3.8 ps on one end (runs/budget_report.rst,
generated by scripts/budget_report.py).
