Release run 1.0
===============

The release run built both levels from a clean clone of commit 168085c with an empty build
folder and judged them with the release bars, on 2026-12-24::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8

The flow rebuilt both final DEFs byte for byte as top run 12b and lane run 11b (SHA-1
``a13b167a`` for the top, ``e5049393`` for the lane), in about 10 minutes.

Lane
----

::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +23.2 ps at SS, hold +8.5 ps at FF, 110.1 mW on the workload run, 37,630 cells after
synthesis, and the record check compared all 22 recorded figures. The lock check has nothing to
compare in a clone outside the project's folder (there is no lock beside it); it passes in the
working checkout (282130e).

Top, first attempt
------------------

The machine's disk filled during the top's run, from scratch build folders of the session, and
nine checks stopped with "No space left on device" (drc, power, ir, routing, clocks, sdc,
constrained, exceptions, and record for the figures those did not measure)::

    SIGNOFF FAIL rfc_top (not signed off): 20 passed; failed: routing, power, ir, drc, clocks, sdc, constrained, exceptions, record; not applicable: lock, frozen, antenna, rebuilt, faults

``levels`` passed in it, on the lane's report of the same run. The scratch folders were removed
and the top's run was made again in the same clone and build folder with the command that
``make signoff`` runs (``signoff run signoff/rfc_top.toml -j 12 --release``), followed by the rest
of the target (``make checks hierarchy-checks``).

Top, second attempt
-------------------

::

    SIGNOFF PASS rfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The report's release flag is set. Setup is +3.7 ps at SS (``in_data[442]`` into its port
register) and +83.8 ps at TT; hold is +4.9 ps at FF in both modes (lane 2's ``ln_data[506]``
into port 0's merge); the port registers lie within 15.2 ps of the mean arrival at SS and 19.8 ps
at FF (at most 34); the static drop is 0.975% on VDD and 1.108% on VSS (at most 1.75%); power is
1,003 mW on the workload run at TT. The DRC deck ran on 1,032 of the die's 5,160 windows and
found no marker in the rules that it judges; ``levels`` passed on the lane's report of this run,
and the record check compared all 23 recorded figures.

Own checks and flat timing
--------------------------

``make checks hierarchy-checks`` in the same clone: the own checks 10 passed, 0 open, and the
budget report passed. Flat timing on both levels (``build/flat``)::

    flat_timing: rfc_top SS func (extracted): setup WNS 3.7 ps, TNS 0.0 ps, hold WNS 35.9 ps
    flat_timing: rfc_top SS shift (extracted): setup WNS 207.1 ps, TNS 0.0 ps, hold WNS 7.8 ps
    flat_timing: rfc_top FF func (extracted): setup WNS 123.8 ps, TNS 0.0 ps, hold WNS 5.1 ps
    flat_timing: rfc_top FF shift (extracted): setup WNS 390.5 ps, TNS 0.0 ps, hold WNS 5.1 ps

Every path of the top's sign-off setup and hold reports came out at the same slack in the flat
session (largest change 0.0 ps over 109 paths), and no lane port context of any instance has
negative slack at SS or FF in either mode.
