rfc_top whole sign-off run
==========================

The first whole run of the sign-off command on the top, on the layout built at commit
d7bffb9 (run k of runs/rfc_top_05_egress_slices.rst, the same figures as run j at
c413e21) with the pending list of bd04363. It was started with ``-j 4`` and nothing
else heavy beside it, after an earlier whole run on the layout of run i was ended by
the machine running out of memory while a layout run and flat timing ran beside it.

The run was stopped after 41 minutes, during its DRC, when the deck's progress showed
that it would not end within the session: it checks the top in 1,032 windows one after
another, and 29 were done after 14 minutes. By then every other check but seven had
reported. Those seven (routing, clocks, sdc, constrained, exceptions, levels, mutants)
were then run on the same layout with ``--only`` and their own output folder. The DRC is
open in signoff/pending with a 'tool:' reason, and the router's own check stands in
(runs/checks.rst, Router DRC of the top). The run wrote no report.json, so the lines
below are from its console output.

Checks that passed::

    PASS  lock         2 of 2        PASS  grid         7 of 7
    PASS  size         2 of 2        PASS  gatesim     24 of 24
    PASS  structure    7 of 7        PASS  power        3 of 3
    PASS  design      14 of 14       PASS  macros       7 of 7
    PASS  bench       15 of 15       PASS  parasitics   3 of 3
    PASS  crossings    5 of 5        PASS  electrical  13 of 13
    PASS  placement    4 of 4        PASS  corners     11 of 11
    PASS  equiv        6 of 6        PASS  lvs          7 of 7
    PASS  rtl          6 of 6        N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3

Misses, each in signoff/pending::

    OPEN  slack   setup/func/SS: -0.29049 ns, u_config_broadcast.source_data[54] to
                  u_config_broadcast.middle_data[246]; 847 of 34913 endpoints miss, by 27.34 ns in all
                  setup/func/TT: -0.05429 ns, the same path; 3 endpoints miss, by 0.08041 ns
    OPEN  ir      drop/VDD: 2.5451 % (at most 1.75), 17.8 mV at load_slew34499 (451.467, 59.67)
                  drop/VSS: 2.4477 % (at most 1.75), 17.1 mV at load_slew27943 (58.644, 69.12)

Every hold check passed, at SS, TT and FF in both modes, as did every output and shift
check. The rest of the run:

The run of those seven checks (``--only routing,clocks,sdc,constrained,exceptions,levels,
mutants``, ``-j 6``) reported::

    PASS  mutants      2 of 2 items passed (1,043 s)

and was stopped after 25 minutes, at the end of the session's time, while it timed the
corners for the other six. Routing, clocks, sdc, constrained, exceptions and levels
therefore have no result on this layout. On the layout of run i (18a2ece), an earlier
``--only slack,electrical,clocks`` run passed clocks. The top's whole sign-off is not
finished, and the next whole run leaves the DRC to the stand-in until the deck can finish.

DRC on the same layout with the sign-off command 1.6d
-----------------------------------------------------

The sign-off command at version 1.6d checks the deck's windows side by side. Its DRC alone
(``--only drc -j 8``, its own output folder) on the layout of d7bffb9 finished in 5,039 s and
passed::

    PASS  drc          3 of 3 items passed, 5039 s
            note: the deck ran on 1032 of the die's 5160 windows; --seed draws others
            note: 733791 markers lie in 15 rules that stock blocks break too, and are not judged

The 'tool:' row ``rfc_top:drc`` was taken out of signoff/pending, and the DRC is part of the
top's whole run again. As the note says, the deck samples a fifth of the die's windows.
