rfc_lane run 02: SRAM clocks on the register tree
================================================

The macros' clock pins are taken off the clock net before the tree is built and
joined to the tree afterwards. The first version joined each macro clock pin to the
leaf net of the register nearest to it. At the fast corner the staging macros then
clocked 77 ps after the registers that launch their inputs, because the leaf was far
away and the 25 fF pin hung on the end of a long wire::

    162.9 ^ u_staging.u_stage_5/write_data_q[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    239.5 ^ u_staging.u_stage_5/u_macro/clk (fakeram_256x128)
    -69.6   slack (VIOLATED)

Hold repair then put 6,189 buffers on 2,196 ends, nearly all SRAM inputs. Joining
the leaf net of most launching registers through a BUFx4 was no better (hold WNS
-56.9 ps, 6,599 buffers): that buffer took 56 ps to drive the pin.

Each macro clock now comes from the level of the tree above the leaf net that clocks
most of its launching registers (a gated register counts by the net into its gate),
through a BUFx12f at the pin. The macro then clocks with its registers.

================================ ============ ============ ============
Figure (stage 4_cts)             nearest leaf leaf, BUFx4  level above,
                                                           BUFx12f
================================ ============ ============ ============
Hold WNS before repair, FF (ps)  -69.6        -56.9        -32.2
Hold ends repaired               2,196        2,098        1,374
Hold buffers added               6,189        6,599        2,587
Setup WNS after repair, SS (ps)  -20.5        -62.4        +14.9
Cells after repair               48,707       49,214       44,277
================================ ============ ============ ============

The hold misses that remain before repair are the input ports (``in_data`` at
-32 ps): their minimum input delay is 0 ps from the mean clock arrival, and the
capturing registers sit later than the mean. They are repaired at 10 ps of margin.
The tree has 691 buffers, 8,500 sinks, 318 to 332 ps of latency and 14 ps of skew.
