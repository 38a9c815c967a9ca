Own checks
==========

These checks cover what the sign-off command does not measure. Each runs from make and
leaves its files in ``build/checks/``. The scan shift and equivalence checks write their
netlist from the level's most recently stored layout with the router's ``write_verilog``
(fill, taps and decaps left out), so they judge whatever stage the flow last reached.

======================= ======================================================================
Target                  What it does
======================= ======================================================================
``check-vt-LEVEL``      SLVT share of the standard cells (fill, taps, decaps and macros
                        aside) in the newest DEF or netlist, against the specification's 28%
``xcheck``              rfc_top in RTL, four-state from power-up: resets high for 4 cycles,
                        then both asserted for their minimum of 8 ``clk`` cycles; from the
                        release on, no control output may be X or Z through an AXI4-Lite
                        write and read and 300 cycles of full-rate traffic with egress stalls
``scan-shift-LEVEL``    traces every chain back from ``scan_out`` (length, inversions, every
                        scan flop on one chain), then shifts a pseudo-random pattern through
                        all chains at 5 ns with ``scan_en`` high and compares every bit at
                        ``scan_out`` after exactly the chain length
``equiv-LEVEL``         proves the layout netlist equal to the RTL with ``scan_en`` held at 0
                        and ``scan_out`` removed from both sides; only a proof passes
======================= ======================================================================

Results of 2026-12-22
---------------------

The lane was checked on its final stage of 20:57 (routed, filled).

================== ================================ ================================ ======
Check              Input                            Figure                           Result
================== ================================ ================================ ======
Vt mix, lane       ``6_final.def``                  SLVT 6,748 of 46,086 (14.6%)     pass
X check, top       RTL, 8 lanes                     0 unknown of 986 samples,        pass
                                                    2,400 tuples in, 518 lines out
Scan shift, lane   ``6_final.odb``                  2 chains of 4,250 flops, both    pass
                                                    even inversion; 8,500 bits,
                                                    0 wrong
Equivalence, lane  ``6_final.odb`` against RTL      proved, 11 macros at their pins, pass
                                                    10 s
================== ================================ ================================ ======

An earlier final stage of the same day (20:47) failed the Vt check with 14,131 of 46,082
cells in SLVT (30.7%). Its routed stage had the same share and its placement 10.0%, so the
SLVT cells came from repair between placement and routing. The flow's cell-by-cell repair
on routed wires then brought the share to 14.6%::

    vt mix rfc_lane: FAIL, SLVT 30.7% against at most 28%
    vt mix rfc_lane: PASS, SLVT 14.6% against at most 28%

Bad inputs
----------

Each check was run once on an input with one fault, on scratch copies that were not
committed.

================================================ ============================================
Fault                                            Outcome
================================================ ============================================
X check: reset of ``s_axil_bvalid`` removed      fail, 18 unknown samples of
from ``rfc_axil_regs`` (copy of rtl/)            ``s_axil_bvalid`` from the release (cycle 12)
Scan shift: ``SI`` of one flop of lane chain 0   fail in the trace: the flop has no scan input
left open
Scan shift: ``SE`` of the same flop tied low     fail in simulation: 4,250 of 8,500 bits wrong
                                                 (every bit of chain 0 behind the flop)
Equivalence: one ``INVx1`` of the lane netlist   not equivalent, the suspect named at
replaced by ``BUFx2``                            ``u_split_map.u_map/address_q[5]``
================================================ ============================================

The X check also fails when no control output is unknown before the release, because
then the run was not four-state (14 such samples in the run above).

Top
---

``build/rfc_top`` does not exist yet, so none of the top's checks has run on its own flow.
A trial on the top's clock-tree stage from a scratch build (early lane views) gave this:

* Equivalence was proved in 16 s, with the eight lanes as boxes.
* The scan trace found the 16 chains running straight through the lanes (4,250 flops each,
  no top flop on them) and failed: 30,786 top registers have no scan twin, because the top
  flow stitches no chains of its own.
* With that test set aside, the 16 chains shifted 68,000 bits with none wrong, each lane
  simulated from the lane's own netlist.

The top fails the scan check until its flops are swapped and stitched into the chains.
