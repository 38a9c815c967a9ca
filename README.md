# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run 09n with its eight lanes, the notch at the north-east, the south band and
the spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

Both levels are **signed off**. The top's whole sign-off run on the last layout (run 09n,
commit 332dbab, 2026-12-24, with `--record`) gives `SIGNOFF PASS rfc_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`, and the lane's gives `SIGNOFF PASS
rfc_lane: 27 passed`. The top meets setup at SS by 2.0 ps and hold by 8.3 ps (FF, mode
shift); its port registers lie within 24.7 ps of the mean clock arrival at SS (at most 34),
and its static drop is 1.25% on VDD and 1.15% on VSS against 1.75%. The sign-off DRC of the
top ran its deck on 1,032 of the die's 5,160 windows, as the command draws them, and found no
marker in the rules that it judges. What stays open is in the table and under Known
weaknesses: three locked limits that misstate the requirements (`signoff/pending`), and flat
timing across both levels, which reads -28.7 ps on the ingress inputs.

## Targets and results

The lane's figures come from its whole sign-off run on the GDS that the flow writes at the
last commit (`SIGNOFF PASS rfc_lane: 27 passed`, 2026-12-24, with `--record`, figures unchanged, `runs/signoff_rfc_lane.rst`);
its layout is that of run E at 3619d3a, which the flow rebuilds bit for bit. The top's
figures come from its whole sign-off run on run 09n, which the flow builds at 332dbab
(`runs/signoff_rfc_top.rst`, `runs/rfc_top_10_m9_port_skew.rst`).

| Item | Target | Lane (sign-off) | Top (run 09n, whole run) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +29.2 ps | +2.0 ps |
| Setup at TT | no negative slack | met | met (+94.0 ps) |
| Hold at FF, TT and SS, 8 ps uncertainty, both modes | no negative slack | +8.9 ps | +8.3 ps (FF, shift), +10.3 ps (FF, func) |
| Port register skew | within 34 ps of the mean arrival | met | 24.7 ps at SS, 19.0 ps at TT, 17.5 ps at FF (2,109 port registers) |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.45% VSS | 1.25% VDD, 1.15% VSS with each lane at the 111.6 mW of its own run (1.02 W in all) |
| SLVT share | at most 28% of cells | 14.4% | 16.0% (20,708 of 129,700 cells) |
| Lane utilization | 63% at RTL freeze | 63.0% at trial synthesis, 68.0% routed | |
| Channels between lanes | at most 12 um | | 11.61 um and 11.88 um |
| Outline | L, about 1.4:1, notch 45% x 55% at the north-east | 189.27 x 154.71 um | 851.96 x 596.43 um (1.43:1), notch 383.18 x 327.78 um |
| Layers | lanes M1 to M6, top to M7, power M8 and M9 | pass | pass |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck) and LVS | none | pass, pass | DRC pass (the deck on 1,032 of 5,160 windows), LVS pass (metal traced to the pins; the kit has no LVS deck) |
| Placement, electrical, clocks and levels checks | pass | pass | pass |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 (workload run) | 1.0 |
| Mutants caught | 85% of all, 70% of control | pass | pass |
| Coverage | 90% of lines and branches | pass | pass |
| Cells after synthesis | about 34,000 a lane; top planned at 60,000 (requirements' estimate 30,000) | 37,073 | 65,105 (black-box lanes) |
| Cells after layout | | 45,631 | 129,700 (run 09n; run z5 had 142,058) |
| Scan | full scan, 16 top chains within 10% | 2 chains of 4,250 flops | 16 chains, each a lane chain and 2,114 or 2,115 top flops in clock gate order; shift simulation 101,825 bits, none wrong |
| Flat timing and budget report | no negative flat slack | +29.2 ps at SS alone | -28.7 ps at SS (TNS -11.5 ns), worst the ingress inputs, hold met at SS and FF in both modes (run 09n); budget report not made again (run z5's stands): **open** |

Closed: both levels are signed off (run 09n for the top); the top routes to GDS with no router
violation; its function checks pass (bench 15 of 15, equivalence, gate-level simulation,
mutants, coverage); and the own checks pass on run 09n (floorplan, router DRC, Vt mix, X check,
scan shift through all 16 chains and equivalence of both levels, `runs/checks.rst`).

Open: flat timing across both levels, on the flow's own parasitics, reads -28.7 ps at SS (TNS
-11.5 ns), worst on the ingress inputs (`in_data[727]`). With the lanes' registers in the
netlist, the port budgets' reference register, the one nearest the mean clock arrival, is picked
among all of them and moves, and this has not been traced further; the lane port budget report
was not made again. The three locked limits that misstate the requirements stay in
`signoff/pending` (`limit_rfc_lane_cells`, `limit_rfc_top_cells`, `limit_rfc_top_ports`).

What moved the top over the last sessions, each change judged by sign-off:

| Run | Change | Setup at SS (sign-off) | Static drop |
|---|---|---|---|
| s | last layout of the session before last | -131.0 ps, 560 ends, -7.22 ns | |
| u | ECO on OpenROAD's extraction, as sign-off extracts; scan chains in clock gate order | -76.0 ps, 515 ends, -6.39 ns | |
| z | egress words and line buffer entries gated in 16 bit groups, ingress mark one stage later | -51.0 ps, 109 ends, -0.64 ns | 6.25% VDD |
| z5 | core reset source clocked about 30 ps early in the ECO | -34.6 ps, 148 ends, -1.03 ns | 6.25% VDD, 5.39% VSS |
| 09f | lane supply pins in 5.4 um pieces, wider M8 and M9, reset synchronizer beside lane 5, three ECO rounds with hold buffers taken out of failing paths | -17.0 ps, 13 ends, -0.10 ns; hold -16.7 ps at ports (stopped run) | 1.82% VDD, 1.88% VSS |
| 09i | port budgets' reference register picked on extracted wires in the ECO | -14.2 ps, 14 ends, -0.07 ns; hold -4.4 ps (stopped run) | 1.82% VDD, 1.90% VSS |
| 09m | band M5 straps every 2.7 um | -8.0 ps, 5 ends, -0.010 ns; hold met | 1.22% VDD, 1.12% VSS |
| 09n | M9 as three 2.0 um straps a net; late port leaves' slowest stage one size larger; last ECO round sizes up the leaf buffers of two launching registers | +2.0 ps; hold met; port skew 24.7 ps (run 09m: 35.0) | 1.25% VDD, 1.15% VSS |

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
needs a reason from a report, a review or a failing test. Since then the top has gained,
each with the report that called for it: register slices at both egress ports, reset
copies by unit and lane strip, `in_ready` copies per lane and copies of the merges'
entry selects (`runs/rfc_top_05_egress_slices.rst`), a third broadcast register per lane
and a register on the egress idle flags (`runs/rfc_top_06_eco_setup.rst`), clock gates by
bit group for the egress words and line buffer entries, and the ingress mark one stage
later (`runs/rfc_top_08_extraction_and_gates.rst`). A middle slice for port 1 (98d0c8f)
was taken out again (9f4ae1a) and stays on the branch `middle-slice`. The lane's RTL is
unchanged.

Known weaknesses, found by runs and not yet answered:

- The workload figure depends on the split rate. The bench's threshold of 56 gives 17
  commits in the window and 1.0, a threshold of 44 gives 114 commits and 0.971, because
  each partial line costs a later stall while egress is loaded to 100%.
- The lane's global route keeps 36 edges one track over capacity at the staging
  macros' pin edges, although its detailed route is clean (lane runs 06 to 10).
- The clock divider is unknown in a four-state simulation until the first assertion of
  the core reset, so the specification gives a power-up sequence (Resets).
- Mutants believed unobservable at the ports stay survivors: lane 0's status capture
  reset copy stuck at 1 and a lane's base copy loading without `bc_valid` (both need a
  synchronized reset shorter than the specification's minimum to show).
- The top synthesizes to about twice the estimate, mostly its 17,024 line-buffer flops.
- The router's own extraction reads the top's long M7 wires faster than sign-off (run s:
  -77.2 ps against -131.0 ps). The ECO now repairs on OpenROAD's extraction, but the final
  stage's report still uses the router's (run z5: -42.0 ps against sign-off's -34.6 ps).
- The placement stage times the top's long wires at the kit's average signal resistance,
  about 2.6 times M7's, so its figure (-247.6 ps on run z) stands far from the routed one.
  The placed long paths are the split engine's grant into its version pick, port 1's hop,
  the reset fan-out and the egress idle flag; all but the reset fan-out and the hop meet at
  sign-off.
- Results between top runs that differ only slightly vary by 10 to 20 ps of setup (runs
  z2 to z5) and earlier by up to 100 ps (runs f3, g and i), so a single run does not
  settle a setting.
- The ECO's hold repair times a clock net that the ECO hook adds before it is routed:
  a reset source moved 97 ps forward (run z3) broke hold by 49 ps at FF after routing.
- The sign-off command's IR analysis draws a hardened block's current at the middle of each
  of its pin shapes, so the lane's abstract gives each M6 supply strap as 5.4 um pieces; with
  one shape a strap the drop read 34.5 mV in the grid study against 5.8 mV.
- Global route's hold repair inserts buffers on estimated clock arrivals (20,050 cells on run
  09m); the ECO takes out those on paths that miss setup where hold keeps its margin, which
  assumes the flow's FF hold equals sign-off's (it did within 1 ps once the constraints were
  read on extracted wires).
- The ECO's clock hook moves no late port leaf up the tree, which slowed the nets that took them
  (runs 09j, 09k); it sizes up the slowest stage above a late leaf instead (run 09n: worst leaf
  23.9 ps from the mean, against 34.4).
- The top's setup margin at SS is 2.0 ps, and the last ECO round reached it by clocking two
  launching registers earlier (useful skew on the split engine's grant from lane 2's report
  stage and on port 1's hop). Runs that differ slightly move by more than that (run 09o).
- The final stage's report uses the router's extraction (run 09n: -3.2 ps on the ingress inputs
  against sign-off's +2.0 ps).
- The sign-off DRC of the top runs the kit's deck on a fifth of the die's windows (1,032 of
  5,160 in run 09n); the router's own check covers the whole die and found no violation.
- A second `add_pdn_stripe` on M9 in one grid was left out of the grid without a message, so
  the M9 straps of both nets are one pattern of six.
- CI (`.ci/run` in a fresh clone of 2d55d4e with an empty home and build folder, 2026-12-24)
  passed and rebuilt both levels' final DEFs byte for byte as signed off (run 09n).

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command, run by CI: function checks of the sign-off command, the bench in the four-state simulator, both levels to GDS with the sign-off command's layout checks, the early constraint checks and the own checks |
| `make views-rfc_lane`, `make final-rfc_top` | one level from synthesis to GDS (stages are redone only when the content of their inputs changes) |
| `make signoff` | both levels to GDS, then the whole sign-off run of each level |
| `make model` | the Murphi models of the split protocol and the leaf-state pipeline (outside CI; needs the `rumur` package) |
| `make model-reference` | the tests of the Python reference model |

The build folder `build/` may be a link to a larger disk. Results rebuild from the
committed files and the installed tools.

## Hand-off views

`make views` writes the views of both levels into `build/LEVEL/views/`. Each timing model
is written in a session of its own corner, from the flow's functional constraints without
driving cells. The constraints of each mode are the files that the sign-off configuration
lists for that mode (`[[mode]]` in `signoff/LEVEL.toml`), read as the sign-off command reads
them and written out whole, with the port budgets' reference register picked at SS, TT and
FF together. Every view file is named in a stage stamp, so a missing or stale view is
written again. The figures below are from run 09n (332dbab) and its lane, with the views
written at c501d6f.

| Level | View | File under `build/` | Made by | Checked by |
|---|---|---|---|---|
| `rfc_lane` | abstract | `rfc_lane/views/rfc_lane.lef` | typical session of `views-rfc_lane`; supply straps in 5.4 um pieces (`flow/rfc_lane/views.tcl`) | the top's layout and its whole sign-off run |
| `rfc_lane` | timing models SS, TT, FF | `rfc_lane/views/rfc_lane_{ss,tt,ff}.lib` | one session a corner | the top's whole sign-off run, which times the lanes by them; SS and FF against flat timing of all eight instances (`make model-vs-flat`, -2.9 to +0.4 ps, `runs/model_vs_flat.rst`) |
| `rfc_lane` | netlist | `rfc_lane/views/rfc_lane.v` | typical session, equal to `rfc_lane/6_final.v` | own equivalence check against the RTL; flat timing |
| `rfc_lane` | parasitics | `rfc_lane/views/rfc_lane_nom.spef` | the final stage's extraction, copied | flat timing reads it; sign-off extracts its own |
| `rfc_lane` | constraints `func`, `shift` | `rfc_lane/views/rfc_lane_{func,shift}.sdc` | one session a mode (`flow/scripts/views_sdc.tcl`) | read back on the view netlist and parasitics at SS and FF (`runs/views.rst`) |
| `rfc_lane` | GDS | `rfc_lane/views/rfc_lane.gds` | the GDS merge of the final stage, copied | the lane's whole sign-off run (DRC, LVS) |
| `rfc_top` | GDS, eight lanes merged | `rfc_top/views/rfc_top.gds` | the GDS merge of the final stage with the lane's GDS, copied | the top's whole sign-off run (DRC on 1,032 of 5,160 windows, LVS); eight placed lanes counted in it |
| `rfc_top` | abstract | `rfc_top/views/rfc_top.lef` | typical session of `views-rfc_top`; obstructions on the L only (`flow/rfc_top/views.tcl`) | not checked by a tool; the pin table of the integration notes is read off it |
| `rfc_top` | timing models SS, TT, FF | `rfc_top/views/rfc_top_{ss,tt,ff}.lib` | one session a corner | not checked against the layout |
| `rfc_top` | netlist | `rfc_top/views/rfc_top.v` (the lanes as `rfc_lane` instances) | typical session, equal to `rfc_top/6_final.v` | own equivalence check against the RTL; flat timing |
| `rfc_top` | parasitics | `rfc_top/views/rfc_top_nom.spef` (the top alone) | the final stage's extraction, copied | flat timing reads it; sign-off extracts its own |
| `rfc_top` | constraints `func`, `shift` | `rfc_top/views/rfc_top_{func,shift}.sdc` | one session a mode | read back on the view netlist and parasitics with the lane models at SS and FF (`runs/views.rst`) |

The SRAM macros have a typical view only and no layout in the kit, so their cells in both
GDS files are empty, and every figure that rests on their timing is an estimate.
`make model-vs-flat` times every lane port group of every instance with the lane's model and
with its netlist in place, and joins both tables. On run 09n the model reads at most 2.9 ps
less and 0.4 ps more slack than flat timing at SS and FF, and no port group meets an SRAM in
its first stage. How the views are used at the chip is in the integration notes, section
Timing views and corners.

## Tools

The sign-off command `signoff` is the project's sign-off and must be installed. The
synthesis, layout, simulation and equivalence tools, their versions and which step each
runs are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures,
KLayout merges the GDS, and Verilator runs the bench for the sign-off command.

## Contents

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog of the lane, the top, shared wrappers, SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode, the lane budget and its generator |
| `flow/` | layout stages (OpenROAD commands) and each level's floorplan, grid and settings |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | own checks: floorplan targets, Vt mix, X check, scan shift, flat timing, budget report |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, log excerpts |
