# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top with its eight lanes, the notch at the north-east, the south band and the
spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

The design is **not signed off**. The lane is; the top is routed to GDS and misses
setup at SS and its static drop. The table says what is met and what is open.

## Targets and results

The lane's figures come from its whole sign-off run at commit 3619d3a (`SIGNOFF PASS
rfc_lane: 28 passed`, the same figures as at 96c9f32, `runs/signoff_rfc_lane.rst`). The
flow at the last commit rebuilds that lane bit for bit (DEF, netlist, parasitics and
views compared), and the lane's function checks were run again on the last RTL. The
top's figures come from its whole sign-off run on the layout built at commit
d7bffb9 (`runs/signoff_rfc_top.rst`); flat timing and the budget report come from the same
layout (`runs/checks_flat.rst`, `runs/budget_report.rst`).

| Item | Target | Lane (sign-off) | Top (sign-off) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +29.2 ps | -290.5 ps, 847 ends, TNS -27.3 ns: **open** |
| Setup at TT | no negative slack | met | -54.3 ps on 3 ends: **open** |
| Hold at FF, TT and SS, 8 ps uncertainty, both modes | no negative slack | +8.9 ps | met |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.45% VSS | 2.55% VDD, 2.45% VSS: **open** |
| SLVT share | at most 28% of cells | 14.4% | 8.2% |
| Lane utilization | 63% at RTL freeze | 63.0% at trial synthesis, 68.0% routed | |
| Channels between lanes | at most 12 um | | 11.61 um and 11.88 um |
| Outline | L, about 1.4:1, notch 45% x 55% at the north-east | 189.27 x 154.71 um | 851.96 x 596.43 um (1.43:1), notch 383.18 x 327.78 um |
| Layers | lanes M1 to M6, top to M7, power M8 and M9 | pass | pass |
| Router DRC, kit DRC, LVS | none | 0, 0, pass | 0, not finished (see below), pass: **open** |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 (workload run) | 1.0 |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (function run at 13e33c0) |
| Coverage | 90% of lines and branches | pass | 100% lines, 99.6% branches |
| Cells after synthesis | about 34,000 a lane, 30,000 top | 37,073 | 63,941 (black-box lanes) |
| Scan | full scan, 16 top chains within 10% | 2 chains of 4,250 flops | 16 chains, each one lane chain and 2,074 top flops; shift simulation 101,184 bits, none wrong |
| Flat timing and budget report | no negative flat slack | lanes in context: +23.6 ps at SS alone | -270.3 ps at SS (TNS -29.1 ns), hold met at SS and FF in both modes; lane 3's `ln_*` at -60.3 ps against its budget of +132.6 ps: **open** |

Closed: the lane partition is signed off and its views are written; the top is routed to
GDS with no router violation, and its function checks, equivalence, RTL, structure,
crossings, placement, grid, macros, power, corners, parasitics and gate-level
simulation pass in its whole run.

Open: the top's setup at SS (and a few ends at TT), its static drop and its kit DRC.
The sign-off command's DRC of the top does not finish on this machine: it checks 1,032
windows one after another, about nine hours, which is longer than a session. The item
stays open with a 'tool:' reason in `signoff/pending`, and the router's own design rule
check of the final layout stands in (`scripts/check_router_drc.py`, 0 violations). It
covers the router's rules only. The whole run of the top was stopped at that check. Of
the seven checks it had not yet reported, mutants then passed on the same layout; routing,
clocks, sdc, constrained, exceptions and levels were still running when the session's
time ran out and have no result on this layout (`runs/signoff_rfc_top.rst`). The worst setup
paths are single register hops that still cross the die: the broadcast from its source
to the far lanes' middle registers, port 1's hop from the spine to its slice, and the
merges' pop logic from the capture valids (`runs/rfc_top_05_egress_slices.rst`). The drop
sits in the bands' M5 and M6 straps under the dense merge clusters. Every open item is
listed with its figure in `signoff/pending`.

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
needs a reason from a report, a review or a failing test. Since then the top has gained,
each with the report that called for it: register slices at both egress ports, reset
copies by unit and lane strip, `in_ready` copies per lane and copies of the merges'
entry selects (`runs/rfc_top_05_egress_slices.rst`). The lane's RTL is unchanged.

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
- The top synthesizes to about twice the estimate, mostly its 17,024 line-buffer flops,
  and hold repair adds about 40,000 buffers, most on scan hops between line buffer
  entries behind different clock gates.
- Results between top runs that differ only slightly vary by up to 100 ps of setup
  (runs f3, g and i), so a single run does not settle a setting.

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
