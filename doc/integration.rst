Integration notes
=================

Tamworth-RFC is one hardened block, ``rfc_top``, placed once for each HBM stack of the
analytics accelerator, with the stack's HBM controller in the notch at its north-east
corner. Inside it, eight copies of the hardened lane ``rfc_lane`` are placed with one
netlist, one abstract and one budget file. The block takes eight 128-bit tuples a cycle
on its west edge at 680 ps and sends 536-bit lines out on two egress ports on its south
edge. Its registers are reached over AXI4-Lite at half the core clock, on a clock that the
block forwards.

Unless a figure names another run, it comes from top run 15b with lane run 15a, both laid
out by the flow of commit 4ab3cc1 and signed off by their whole sign-off runs (SIGNOFF PASS
rfc_lane, 28 passed; SIGNOFF PASS rfc_top, 29 passed).

Outline and notch
-----------------

The block is an L of 851.958 um by 596.430 um (1.43:1). The notch is 383.184 um wide and
327.780 um high and spans from (468.774, 268.650) um to the block's north-east corner, all
coordinates from the block's lower-left corner. The block has no cells, wires, supply
straps or pins in the notch, and the M9 supply straps of the south band stop 1 um short
of the notch's south edge.

The abstract states the outline as follows, because the kit's technology LEF has no
overlap layer to carry an L:

* ``SIZE`` is the bounding box, 851.958 um by 596.430 um.
* The obstructions of every layer, M1 to M9 and the implants, are the two rectangles of
  the L: (0, 0) to (851.958, 268.650) and (0, 268.650) to (468.774, 596.430).
* The notch is free on every layer, so the HBM controller and the chip's wires may use
  it. The chip's placer must be told that the controller may overlap the block's
  bounding box there.

The block routes signals on M1 to M7 and carries its supply on M8 and M9. The lanes route
on M1 to M6 and are covered by the top's M7 to M9.

Pins
----

Pins lie only on the west edge (M4) and the south edge (M5). The north and east edges and
both notch edges carry none. Each group is spread evenly over its stretch in bit order,
lowest bit first, from south to north on the west edge and from west to east on the south
edge. The AXI4-Lite and scan pins follow in the order of the table. The stretches below
are the pin centres, read off the abstract of run 09n. The pins of runs 14j and 15b lie at the same
places.

=============================== ======= ===== ================== ==========================================
Interface                       Edge    Layer Stretch (um)       Order
=============================== ======= ===== ================== ==========================================
Ingress, lane 0                 west    M4    y 2.2 to 55.0      ``in_valid[0]``, ``in_data[0]`` to
                                                                 ``in_data[127]``
Ingress, lane 1                 west    M4    y 55.5 to 107.8    ``in_valid[1]``, ``in_data[128]`` to
                                                                 ``in_data[255]``
``clk``                         west    M4    y 108.4
Ingress, lanes 2 and 3          west    M4    y 109.2 to 214.7   as lane 0, 129 pins a lane
Control                         west    M4    y 215.2 to 217.1   ``axil_clk_out``, ``axil_rst_n``,
                                                                 ``in_ready``, ``rst_n``
AXI4-Lite                       west    M4    y 217.7 to 283.3   AR, AW, B, R, W channels, each in name
                                                                 order (``s_axil_araddr[0]`` first,
                                                                 ``s_axil_wvalid`` last)
Scan                            west    M4    y 283.9 to 303.9   ``scan_en``, ``scan_in[0..15]``,
                                                                 ``scan_out[0..15]``
Ingress, lanes 4 to 7           west    M4    y 304.4 to 518.8   as lane 0, 129 pins a lane
Egress port 1 (lanes 4 to 7)    south   M5    x 60.4 to 449.8    ``eg1_data[0..267]``, ``eg1_valid``
                                                                 (x 254.8), ``eg1_ready`` (x 255.5),
                                                                 ``eg1_data[268..535]``
Egress port 0 (lanes 0 to 3)    south   M5    x 452.6 to 849.6   ``eg0_data[0..267]``, ``eg0_valid``
                                                                 (x 650.7), ``eg0_ready`` (x 651.5),
                                                                 ``eg0_data[268..535]``
=============================== ======= ===== ================== ==========================================

Each egress port's valid and ready stand in the middle of its data bits, because ready
enables all 536 output registers of the port, and ``in_data`` of each lane faces that
lane's row. The ingress source should therefore sit to the west and the egress consumers
to the south. Port meanings and the protocol of each interface are in the Tamworth-RFC
interface document.

Clocks
------

=================== ========= ========================================================
Clock               Period    At the block
=================== ========= ========================================================
``clk``             680 ps    input, the core clock; 5,000 ps in scan shift
``axil_clk_out``    1,360 ps  output, ``clk`` through a clock gate that passes every
                              second pulse, high for 340 ps
=================== ========= ========================================================

The ingress and egress ports are timed on ``clk``. Their outside shares, 270 ps for
ingress and 310 ps for egress, count from the mean arrival of ``clk`` at the block's port
registers, which is 723.3 ps after the ``clk`` pin at SS. The block's Liberty models carry
that insertion delay in their arcs, so the chip times these interfaces with the models,
and its clock tree should reach the ``clk`` pin early by about that delay.

The AXI4-Lite clock's phase against ``clk`` is not known after a reset, so the block
forwards it on ``axil_clk_out`` and times every ``s_axil_*`` port against that pin. The
chip's AXI4-Lite master must be clocked from ``axil_clk_out``, and its paths fit these
budgets, both counted from the rising edge of ``axil_clk_out`` at the block's pin:

* Into the block: the master's clock insertion from the pin, its clock-to-output and the
  wire may take at most 750 ps, and the input must not change before 0 ps.
* Out of the block: the block's output is valid 610 ps after the edge (1,360 ps less
  750 ps), so the wire, the master's setup and its clock insertion may take 750 ps. The
  output holds until 0 ps after the edge, so the master's hold time must be covered by its
  wire less its clock insertion.

One ``axil_clk_out`` period stretches to 2,040 ps at each assertion of the core reset, and
no period is ever shorter than 1,360 ps. The block's sign-off holds the AXI4-Lite port
registers within 8.8 ps of their mean clock arrival (limit 68 ps), and the ``clk`` port
registers within 15.2 ps at SS and 19.8 ps at FF (limit 34 ps).

Resets and power-up
-------------------

``rst_n`` and ``axil_rst_n`` are active low and may be asserted and released
asynchronously. Each passes a two-flop synchronizer inside the block (``rst_n`` on
``clk``, ``axil_rst_n`` on ``axil_clk``), and both pins are bounded to 680 ps from the pin
to their synchronizer.

============== ============================ ===================================================
Reset          Minimum low at the pin       Clears
============== ============================ ===================================================
``rst_n``      8 ``clk`` (4 ``axil_clk``)   core, lanes, split engine, register file, and loads
                                            the clock divider once
``axil_rst_n`` 4 ``axil_clk`` (8 ``clk``)   AXI4-Lite protocol state only
============== ============================ ===================================================

The power-up sequence is:

#. Start ``clk`` with both resets high, and keep them high for at least 4 ``clk`` cycles.
#. Assert both resets for at least their minimum lengths. The assertion of ``rst_n``
   loads the free-running divider, so ``axil_clk_out`` has a known phase from then on. A
   reset that is low from the first clock edge never loads it, and ``axil_clk_out`` stays
   unknown in a four-state simulation.
#. Release the resets. The AXI4-Lite master should share ``axil_rst_n``.
#. Wait until ``STATUS.INIT_BUSY`` reads 0, at most 140 ``clk`` cycles after ``rst_n``
   rises, while every lane clears its split map and leaf state.
#. Write the base multiplier and seeds if they differ from their reset values, then set
   ``CTRL.ENABLE``. Hash registers are refused with SLVERR after the first enable until
   the next core reset.

No port accepts a transfer while the logic behind it is in reset: the AXI4-Lite readies
stay low while either reset is active, and ``in_ready`` stays low until initialization is
over and ``CTRL.ENABLE`` is set.

Supply, bumps and power
-----------------------

The block has one supply, VDD and VSS. Its grid ends in M9 straps, three straps of 2.0 um
a net, 1.333 um apart, every 20 um, centred at ``x = 5 + 20 i`` um for VDD and
``x = 15 + 20 i`` um for VSS, and M8 straps of 1.68 um every 5.4 um cross them. The M9
straps are the block's supply pins in the abstract.

The block's IR analysis feeds the grid from a bump plan of 148 bumps on a 50 um grid at
``x = 25 + 50 i`` (i = 0 to 16) and ``y = 25 + 50 j`` (j = 0 to 11) um, leaving out the
points in the notch. Columns with even ``i`` carry VDD (80 bumps) and odd ones VSS
(68 bumps). Each bump sits on a 16 um pad over the three M9 straps of its column's net. A
chip whose bumps lie elsewhere must run the block's IR analysis again with its own
positions.

Power comes from the sign-off command's analysis at TT (0.70 V, 25 C) with the activity of
the sustained workload run of the testbench and the extracted parasitics. The SRAMs count
with the specification's figures (13.2 mW a lane).

=================== ============== ==========================================================
Level               Power          Run
=================== ============== ==========================================================
One lane            109.8 mW       the lane's whole sign-off run on lane run 15a, on the
                                   top's workload
Eight lanes         878.5 mW       eight times the lane
Top's own cells     122.4 mW       run 15b, the block less eight lanes
Block               1,000.9 mW     run 15b, whole sign-off run of ``rfc_top``
=================== ============== ==========================================================

The static drop limit of 2.5% a rail is shared between the levels, whose drops add.

========== ======== ============== ============== ==========================================
Level      Share    VDD            VSS            Run
========== ======== ============== ============== ==========================================
Lane       0.75%    0.63% (4.4 mV) 0.58% (4.0 mV) lane sign-off, lane run 15a
Top        1.75%    1.08% (7.5 mV) 1.12% (7.9 mV) run 15b, each lane at 109.8 mW
Sum        2.5%     1.71%          1.70%
========== ======== ============== ============== ==========================================

The chip's own drop from the package to the bumps is outside these figures and must fit
the chip's own budget.

Timing views and corners
------------------------

``make views`` writes the views of both levels from a clean checkout. The README's section
Hand-off views lists how each one is made and what checked it.

================================== ================================================================
View                               Files under ``build/``
================================== ================================================================
GDS, the eight lanes merged        ``rfc_top/views/rfc_top.gds``
Abstract                           ``rfc_top/views/rfc_top.lef``
Timing models                      ``rfc_top/views/rfc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
Netlist                            ``rfc_top/views/rfc_top.v`` and the lane's ``rfc_lane/views/rfc_lane.v``
Parasitics                         ``rfc_top/views/rfc_top_nom.spef`` and the lane's
                                   ``rfc_lane/views/rfc_lane_nom.spef``, read once for each lane
                                   instance (``g_lane[n].u_lane``)
Constraints by mode                ``rfc_top/views/rfc_top_func.sdc``, ``rfc_top_shift.sdc``
Lane views                         the same set under ``rfc_lane/views/``, for flat timing
================================== ================================================================

===== ============= ============ ==========================================================
Model Voltage       Temperature  Use
===== ============= ============ ==========================================================
SS    0.63 V        100 C        setup, the signed-off corner at 680 ps
TT    0.70 V        25 C         typical timing and power
FF    0.77 V        0 C          hold
===== ============= ============ ==========================================================

Each model is written in a session of its own corner, from the functional constraints
without driving cells, so no driver's delay is counted into an arc. The constraints by
mode are the files that the block's sign-off reads for ``func`` and ``shift``, written out
whole with every object resolved. They set ``scan_en`` by case analysis (0 in ``func``, 1 in
``shift``) and name the port budgets' reference register, the one nearest the mean clock
arrival at SS, TT and FF together.

The parasitics come from the same extraction as the sign-off command's, OpenROAD's
extractor with the kit's via resistance on the final DEF. On the DEF of run 09n the top's
file equals the sign-off's SS parasitics byte for byte below the date line (Top run 12:
closure across both levels, section Extraction), so the views, the final report and flat
timing all read the wires that sign-off reads.

The lane's model was compared with the lane's netlist in place, for every port group of
every instance at SS and FF in ``func`` on run 14j (``make model-vs-flat``, Lane timing model
against flat timing). The model read at most 1.4 ps less slack than the flat timing (setup
at SS, ``st_*`` of lane 0) and at most 4.8 ps more (setup at SS, ``ln_credit`` of lane 0), so
the chip should keep 5 ps of setup and hold margin at the lanes' ports when it times them by
the model.
No port group meets an SRAM in its first stage inside the lane. The top's own models were
not compared with its layout.

Note these points when the views are used:

* The top's models relate the AXI4-Lite pins to ``clk``, because the divider's phase
  can't be stated in Liberty, and give ``axil_clk_out`` as an arc from ``clk``. Their
  AXI4-Lite checks are therefore taken against every ``clk`` edge. Time the AXI4-Lite
  interface against ``axil_clk_out`` with the budgets above, or with the netlist,
  parasitics and ``func`` constraints.
* The model writer leaves out path exceptions with ``-through`` or ``-to``, such as the
  flow's multicycle paths into the scan chain ends, so the models are tighter than the
  layout there.
* In OpenSTA, the ``shift`` constraints' case analysis of ``scan_en`` at 1 stops the clock
  at every clock gate, because ASAP7's clock gate passes no edge with its test enable
  held at 1. Read back on the views of run 09n, the top then read hold -425.6 ps at SS
  from ``axil_clk`` into ``clk`` registers, against +21.3 ps at that run's sign-off.
  Without that case analysis the same session read +21.6 ps. The top's views of runs 12b,
  13d, 14j and 15b were not read back.
* The SRAM macros have a typical view only, timed at every corner under a 10% derate,
  and the kit has no layout for them, so their cells are empty in the GDS. Figures that
  rest on them are estimates.

Lane budgets
------------

The lane's port budgets are one file, ``constraints/lane_budget.csv``, used unchanged for
all eight instances. From it ``constraints/lane_budget.py`` writes the lane's port
constraints and the lane's sign-off budget. Each row is a port group with its input or
output delay (maximum and minimum, in ps, from the mean clock arrival at the lane's port
registers), the driver of its inputs and the load of its outputs.

============ ========= ======================================== ========== ========== ============
Group        Direction Ports                                    Max (ps)   Min (ps)   Driver, load
============ ========= ======================================== ========== ========== ============
``in_*``     input     ``in_valid in_commit in_flush in_data*`` 185        -5         BUFx4
``bc_*``     input     ``bc_valid bc_addr* bc_data*``           180        -5         BUFx4
ln_credit    input     ``ln_credit``                            270        10         BUFx4
rst_n        input     ``rst_n``                                155        0          BUFx4
scan_en      input     ``scan_en``                              200        0          BUFx4
scan_in      input     ``scan_in*``                             200        0          BUFx4
``xr_*``     output    ``xr_valid xr_part* xr_leaf* xr_pos*``   345        -60        15 fF
                       ``xr_entry*``
``ln_*``     output    ``ln_valid ln_data* ln_tag*``            345        -65        15 fF
                       ``ln_level*``
``st_*``     output    ``st_queue_high st_busy st_idle``        225        -65        15 fF
scan_out     output    ``scan_out*``                            200        -40        15 fF
============ ========= ======================================== ========== ========== ============

The specification's section Budgets explains why one file can serve every instance. The
figures in the table come from the rebudget below.

Flat timing of run 15b with lane run 15a, with both levels' netlists and parasitics, finds no
lane port group of any instance with negative slack at SS or FF in either mode. The worst
contexts are setup +32.6 ps at SS on ``bc_*`` of lane 0 and hold +8.3 ps at FF on ``xr_*`` of
lane 0. The top's own paths read setup +4.7 ps at SS and hold +1.6 ps at FF in both modes, as
the sign-off does, and the sign-off's 30 worst paths of each report come out equal. Flat timing now counts the port budgets from the sign-off's reference register,
picked among the top's own registers (Top run 12: closure across both levels, section Flat
timing and its reference).

**Rebudget.** The budgets were redone once, from flat timing of run 09n (commit 332dbab)
with lane run E (commit 3619d3a) on the sign-off command's parasitics of both levels. Each
port group's budget was moved so that the lane's own slack at the group equals the worst
flat slack of that group over the eight instances, at SS and FF and in both modes, less
20 ps for setup and 10 ps for hold. The scan groups keep their budgets, because they carry
data only in ``shift`` at 5,000 ps. Each group's worst contexts with its old and new budget
are in the record Lane port budgets, derived from the placed contexts.

The lane was then closed again against the new file (lane run 11b) and the top with it
(run 12b), and both were laid out again after the repairs of the RTL (lane run 12a, run 13d)
after the merge's change of pop order (lane run 14a, run 14j) and after the hold of staged
tuples (lane run 15a, run 15b) with the same file, to which ``ln_level`` joined in the ``ln_*``
group. The worst flat contexts of the lane ports in ``func``, from the budget reports
Lane port budgets against flat timing, before the rebudget and Lane port budgets against
flat timing, after the rebudget (sections SS corner and FF corner):

============== ====================== ================================ ================================
Budgets        Layout                 Worst setup, SS                  Worst hold, FF
============== ====================== ================================ ================================
before         run 09n, lane run E    +25.6 ps, ``ln_*`` of lane 0     +22.2 ps, ``in_*`` of lane 3
after          run 12b, lane run 11b  +38.4 ps, ``ln_*`` of lane 4     +5.1 ps, ``ln_*`` of lane 1
after          run 13d, lane run 12a  +59.0 ps, ``bc_*`` of lane 5     +9.6 ps, ``ln_*`` of lane 1
after          run 14j, lane run 14a  +19.3 ps, ``ln_*`` of lane 5     +4.3 ps, ``ln_*`` of lane 4
after          run 15b, lane run 15a  +32.6 ps, ``bc_*`` of lane 0     +8.3 ps, ``xr_*`` of lane 0
============== ====================== ================================ ================================

The reports in mode ``shift`` (the same titles with ", mode shift") have no negative context
either. The SRAM macros are timed there from their typical view, so every figure in these
reports is an estimate.

Known weaknesses
----------------

* The top meets setup at SS by 4.7 ps (``in_data[333]`` into the ingress register) and hold
  at FF by 1.6 ps in both modes (``in_data[376]``), and the lane meets setup at SS by 5.1 ps.
  The ingress and egress ready inputs need hold buffers at FF that setup at SS can barely
  carry, and the last ECO round closes them with LVT hold buffers and later capture clocks
  (Top run 14: the egress merge's new pop order laid out).
* Runs that differ only slightly move by more than that margin. With the same sources, the
  placer's third draw ended at -71.6 ps and its fourth at -8.7 ps before the last ECO steps
  (Top run 14), and with new lane timing models the third ECO round's hold buffers left an
  ingress end at -6.3 ps once routed, which a fourth round closed (Run 15: held partial
  lines).
* Port 1's hop from its merge to the pin slice still closes only in the ECO. Its repeater
  chains alternate between the spine's lowest rows and the channel between the lane rows, so
  the wire crosses lane 4 up to five times.
* After the rebudget the lane's output hold budgets are looser than several contexts. At FF
  on run 13d the flat hold of ``ln_*`` of lane 1 is 15.3 ps below the lane's own slack against
  its budget, and of ``xr_*`` of lane 5 12.6 ps below, so the margin of those contexts is held
  by the top's hold repair and not by the budget. On run 15b the same holds for ``xr_*`` of
  four lanes (up to 17.8 ps below) and ``ln_*`` of two (up to 11.3 ps below).
* The SRAMs have a typical view only, timed under a 10% derate at every corner, and no
  layout, so their cells are empty in the GDS.
* The sign-off DRC ran the kit's deck on 1,032 of the die's 5,160 windows and found no
  marker in the rules that it judges (run 15b). The router's own check covered the whole
  die and found no violation.
* The top's models state the AXI4-Lite ports against ``clk`` and leave out exceptions with
  ``-through`` or ``-to``, and they were not compared with the layout. The lane's model reads
  within -1.4 and +4.8 ps of flat timing.
* In OpenSTA the ``shift`` constraints stop the clock at every clock gate while ``scan_en``
  is held at 1, which read hold -425.6 ps at SS on the views against +21.3 ps at sign-off
  (run 09n).
* The abstract's size is the bounding box, and the kit has no overlap layer for the L, so
  the notch is marked free only by the obstructions.
* The IR figures rest on the assumed bump plan above (1.08% VDD and 1.12% VSS at the top,
  run 15b).
* With random keys, ingress holds ``in_ready`` low only in commit beats with five to
  eight lanes at every split threshold tried, 4 to 16, 20 and 44 (the specification,
  Throughput), so no threshold needs to be avoided. Keys that leave one tuple of the
  split leaf in every lane and none in the new leaf cost two stall beats per commit once
  the queues are full, 0.899 at the rate of the run at 20. Regular keys after a wave of
  commits can bring a burst of lines, and no testbench run measures either case.
* A partial line of a split leaf with one or two tuples can leave long after its commit,
  with the leaf's next tuple in that lane or at a flush, so a receiver must not take the
  first line of a newer epoch as the end of an older one. A flush sends every held line.
* The layout scripts are written for eight lanes: lane n takes slot n. A build with five or
  six lanes puts lane 3 on port 1, whose merge sits in the upper spine, so its lanes must be
  placed in the spine's slots, which the scripts do not do.
* The clock divider is unknown in a four-state simulation until the first assertion of the
  core reset, which the power-up sequence provides.
