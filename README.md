# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run 09m with its eight lanes, the notch at the north-east, the south band and
the spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

The design is **not signed off**. The lane is. The top's whole sign-off run on the last
layout (run 09m, commit 7af2d76, 2026-12-24) gives `SIGNOFF FAIL rfc_top (not signed off): 25 passed; failed: ir, drc, clocks; open: slack, record`. Its setup at SS misses by
8.0 ps on 5 of 36,154 ends (TNS -0.010 ns), and port 1's output registers miss the port skew
limit at SS by 1.0 ps (35.0 ps against 34 on 18 of 2,109 port registers); hold is met at every
corner in both modes, and the static drop is 1.22% on VDD and 1.12% on VSS against 1.75%.
The ir check failed only because `signoff/pending` still listed the drop, which it no longer
misses; the row was taken out after the run. The DRC check failed on the kit deck's M9 width
limit of 2.0 um (85 markers): this session widened the top's M9 straps to 6 um, which neither
the technology LEF nor the router's checker limits. The table says what is met and what is open.

## Targets and results

The lane's figures come from its whole sign-off run on the GDS that the flow writes at the
last commit (`SIGNOFF PASS rfc_lane: 27 passed`, 2026-12-24, with `--record`, figures unchanged, `runs/signoff_rfc_lane.rst`);
its layout is that of run E at 3619d3a, which the flow rebuilds bit for bit. The top's
figures come from its whole sign-off run on run 09m, which the flow builds at 7af2d76
(`runs/signoff_rfc_top.rst`, `runs/rfc_top_09_grid_reset_eco.rst`).

| Item | Target | Lane (sign-off) | Top (run 09m, whole run) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +29.2 ps | -8.0 ps on 5 ends, TNS -0.010 ns: **open** |
| Setup at TT | no negative slack | met | met (+99.2 ps) |
| Hold at FF, TT and SS, 8 ps uncertainty, both modes | no negative slack | +8.9 ps | met, +8.2 ps (FF, shift), +11.1 ps (FF, func) |
| Port register skew | within 34 ps of the mean arrival | met | 35.0 ps at SS on 18 of 2,109 port registers: **open**; TT and FF pass |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.45% VSS | 1.22% VDD, 1.12% VSS with each lane at the 111.6 mW of its own run (1.02 W in all) |
| SLVT share | at most 28% of cells | 14.4% | 16.2% (21,039 of 129,952 cells) |
| Lane utilization | 63% at RTL freeze | 63.0% at trial synthesis, 68.0% routed | |
| Channels between lanes | at most 12 um | | 11.61 um and 11.88 um |
| Outline | L, about 1.4:1, notch 45% x 55% at the north-east | 189.27 x 154.71 um | 851.96 x 596.43 um (1.43:1), notch 383.18 x 327.78 um |
| Layers | lanes M1 to M6, top to M7, power M8 and M9 | pass | pass |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck) and LVS | none | pass, pass | DRC: 85 markers of M9.W.5 (M9 straps of 6 um against at most 2.0 um): **open**; LVS pass |
| Placement, electrical, clocks and levels checks | pass | pass | placement, electrical pass; clocks fail on port skew alone; levels pass |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 (workload run) | 1.0 |
| Mutants caught | 85% of all, 70% of control | pass | pass |
| Coverage | 90% of lines and branches | pass | pass |
| Cells after synthesis | about 34,000 a lane, 30,000 top | 37,073 | 65,105 (black-box lanes) |
| Cells after layout | | 45,631 | 129,933 (run 09m; run z5 had 142,058) |
| Scan | full scan, 16 top chains within 10% | 2 chains of 4,250 flops | 16 chains, each a lane chain and 2,114 or 2,115 top flops in clock gate order; shift simulation 101,825 bits, none wrong |
| Flat timing and budget report | no negative flat slack | +29.2 ps at SS alone | -31.0 ps at SS on 825 ends (TNS -11.8 ns), worst the ingress inputs, hold met at SS and FF in both modes; budget report not made again (run z5's stands): **open** |

Closed: the lane partition is signed off and its views are written; the top routes to GDS
with no router violation; hold is met at every corner and the static drop is within its limit;
its function checks pass (bench 15 of 15, equivalence, gate-level simulation, mutants,
coverage); and the own checks pass on run 09m (floorplan, router DRC, Vt mix, X check, scan
shift through all 16 chains and equivalence of both levels, `runs/checks.rst`).

Open: the top's setup at SS, its port skew at SS and the M9 width in the kit's DRC, each a row
in `signoff/pending`. The
worst setup path runs from lane 2's crossing report stage, which the placer put beside lane 2's
strip 620 um from the split engine, into the grant logic (-8.0 ps); the other four ends are
within 0.8 ps. Port 1's output registers stand behind their bit groups' clock gates, whose
leaves the tree builds late, and the ECO's clock hook only delays early leaves
(`runs/rfc_top_09_grid_reset_eco.rst`). Flat timing across both levels, on the flow's own
parasitics, reads -31.0 ps at SS on 825 ends, worst on the ingress inputs: with the lanes'
registers in the netlist, the port budgets' reference register moves, and this has not been
traced further.

What moved the top this session and the one before, each change judged by sign-off:

| Run | Change | Setup at SS (sign-off) | Static drop |
|---|---|---|---|
| s | last layout of the session before last | -131.0 ps, 560 ends, -7.22 ns | |
| u | ECO on OpenROAD's extraction, as sign-off extracts; scan chains in clock gate order | -76.0 ps, 515 ends, -6.39 ns | |
| z | egress words and line buffer entries gated in 16 bit groups, ingress mark one stage later | -51.0 ps, 109 ends, -0.64 ns | 6.25% VDD |
| z5 | core reset source clocked about 30 ps early in the ECO | -34.6 ps, 148 ends, -1.03 ns | 6.25% VDD, 5.39% VSS |
| 09f | lane supply pins in 5.4 um pieces, wider M8 and M9, reset synchronizer beside lane 5, three ECO rounds with hold buffers taken out of failing paths | -17.0 ps, 13 ends, -0.10 ns; hold -16.7 ps at ports (stopped run) | 1.82% VDD, 1.88% VSS |
| 09i | port budgets' reference register picked on extracted wires in the ECO | -14.2 ps, 14 ends, -0.07 ns; hold -4.4 ps (stopped run) | 1.82% VDD, 1.90% VSS |
| 09m | band M5 straps every 2.7 um | -8.0 ps, 5 ends, -0.010 ns; hold met | 1.22% VDD, 1.12% VSS |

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
- The ECO's clock hook delays early port leaves only; late leaves behind clock gates cannot be
  moved there without slowing the nets that take them (runs 09j, 09k).
- The top's M9 straps are 6 um wide, over the deck's 2.0 um limit (M9.W.5), which the
  technology LEF does not state; the grid study has not been rerun with narrow M9.
- The final stage's report uses the router's extraction (run 09m: -7.2 ps against sign-off's
  -8.0 ps).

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
