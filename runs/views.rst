Hand-off views of run 09n
=========================

The views of both levels were written from the signed-off layouts: the lane of run E
(3619d3a) and the top of run 09n (332dbab), copied into a build folder of their own. The
stages up to the final one were not run again. The views rule ran with the stamps of the
earlier stages taken as done::

    make views -o final-rfc_lane -o final-rfc_top BUILD=<build folder> THREADS=2

Each lane session took about 4 s and each top session about 13 s. The lane's models,
abstract and netlist came out byte for byte equal to the ones that the top's sign-off run
read.

What the rule wrote before
--------------------------

For the top, the rule wrote the three timing models, the abstract, the netlist, the
parasitics and a copy of the GDS, and for neither level any constraints. Three faults were
found in what it wrote:

* The top's abstract covered every layer over the whole bounding box, so the notch was
  blocked for the HBM controller (20 obstructions, one a layer).
* The top's constraints set a driving cell on every input whatever the session, so the
  top's models would have counted the clock port's driver into every arc. The lane's
  constraints leave drivers out for the views.
* The stamps of the views named only the views folder, and neither level's shift constraints
  were an input of any stamp, so a deleted or stale view was never written again.

The top's GDS was already whole. KLayout found 8 placed instances of ``rfc_lane`` in it at
the DEF's places (lanes 4 and 5 mirrored), the lane cell with 252 child cells, and only the
four SRAM cells empty, as the kit gives them no layout.

What changed
------------

=========== ====================================================================================
Commit      Change
=========== ====================================================================================
01f7a75     the models are written with the constraints' driving cells skipped at both levels
2ffed45     constraints of every sign-off mode, from the modes of ``signoff/LEVEL.toml``; stamps
            name every view file and the modes' constraint files
e2eb656     the top's obstructions are the two rectangles of its L, and the notch is free
c501d6f     driving cells written by cell name alone, each derate once
=========== ====================================================================================

The writer had named the SS library in every driving cell (``-library
asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), so at FF the lane's ``func`` constraints stopped
at line 2290 with ``library ... not found``. With c501d6f every mode reads at SS and FF.

Constraints read back
---------------------

Each mode's constraints were read in OpenSTA on the view netlist and parasitics, with the
kit's cell views and, at the top, the lane's model of the same corner. The worst slacks in
ps, against the sign-off runs (which extract their own parasitics):

======== ===== ====== ============ =========== ================================================
Level    Mode  Corner Setup        Hold        Sign-off
======== ===== ====== ============ =========== ================================================
rfc_lane func  SS     +23.6        +21.5       setup +29.2
rfc_lane func  FF     +201.1       +9.3        hold +8.9
rfc_lane shift SS     +4,343.6     +21.5
rfc_lane shift FF     +4,521.1     +9.3        without the ``scan_en`` case analysis: setup
                                               +3,822.2, hold +9.3
rfc_top  func  SS     -3.0         +49.5       setup +2.0, hold +47.7
rfc_top  func  FF     +142.6       +10.8       setup +140.4, hold +10.3
rfc_top  shift SS     +11.3        -425.6      hold +21.3; without the case analysis: setup
                                               +237.0, hold +21.6
rfc_top  shift FF     +234.8       -313.6      hold +8.3; without the case analysis: setup
                                               +405.0, hold +8.6
======== ===== ====== ============ =========== ================================================

No constraint line gave a warning or an error. The setup difference at SS in ``func`` is
that of the parasitics, since the views carry the flow's extraction (the final stage's
report read -3.2 ps on the same layout). In ``shift`` the case analysis holds ``scan_en``
at 1, and OpenSTA passes no clock edge through an ASAP7 clock gate whose test enable is
held at 1. The top's ``axil_clk`` then starts at the gate's output without its source
latency, and its paths into ``clk`` registers read hold -425.6 ps (``u_axil_regs.config_address[1]``
into ``u_config_broadcast.source_address[1]``). In the lane the registers behind clock gates
go untimed instead. With the case analysis taken out after reading, both levels read as
sign-off did. The integration notes say so.

Not checked
-----------

The top's abstract and its timing models were not compared with the layout. The top's
models relate the AXI4-Lite ports to ``clk``, and the model writer warned once a corner
that it leaves out exceptions with ``-through`` or ``-to``. The lane's models
were compared with flat timing in the record of the lane model against flat timing.
