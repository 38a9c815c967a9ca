# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_place.png" width="480" alt="Placed top: eight lanes around the notch, cell density in the bands">

The placed top with its eight lanes, the notch at the north-east and the cell density of
the bands. The routed lane is in `doc/images/rfc_lane_route.png`.

The design is **not signed off**. The table below says what is met and what is open.

## Targets and results

The lane's figures come from its whole sign-off run at commit 96c9f32 (run D in
`runs/signoff_rfc_lane.rst`, output in `runs/rfc_lane_signoff_pass.txt`). The top's
figures are the flow's own reports of a build from an empty folder at commit f608f9d
(`runs/rfc_top_build_f608f9d.rst`), since the top has not yet been routed to GDS.

| Item | Target | Lane (sign-off) | Top (flow, estimate) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +29.2 ps | -675 ps after global route: **open** |
| Hold at FF, 8 ps uncertainty | no negative slack | +8.9 ps | +0.8 ps after global route |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.45% VSS | not run: **open** |
| SLVT share | at most 28% of cells | 14.4% | 29.3% after global route: **open** |
| Lane utilization | 63% at RTL freeze | 63.0% at trial synthesis, 68.0% routed | |
| Channels between lanes | at most 12 um | | 11.61 um and 11.88 um |
| Outline | L, about 1.4:1, notch 45% x 55% at the north-east | 189.27 x 154.71 um | 851.96 x 596.43 um (1.43:1), notch 383.18 x 327.78 um |
| Layers | lanes M1 to M6, top to M7, power M8 and M9 | routing check passes | global route only |
| Router DRC, kit DRC, LVS | none | 0, 0, pass | detailed route not converged: **open** |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 (workload run) | |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | pass | pass |
| Cells after synthesis | about 34,000 a lane, 30,000 top | 37,073 | 57,800 (black-box lanes) |
| Scan | full scan, 16 top chains | 2 chains of 4,250 flops, shift simulation passes | 30,786 top flops are in no chain in the build at 2b7236c: **open** |
| Flat timing and budget report | no negative flat slack | | on a trial top with estimated wires only: **open** |

Closed: the lane partition is signed off (`SIGNOFF PASS rfc_lane: 28 passed`), its
views are written, and the function checks (bench, coverage, mutants) pass at both
levels. The design as a whole is not signed off while the top is open.
Open: the top level. At the last commit the top stitches its flops into the 16 chains and
holds its port registers in strips beside the lanes, but a build from an empty folder
at 2b7236c read -2,356 ps of setup and -3,600 ps of hold at global route with 16,098
overflowing edges. Most of that hold is the flow constraint's multicycle on `scan_en`,
whose hold count uses the wrong clock's cycles, and the scan swap drops each flop's
placement region before the chains are ordered (runs/rfc_top_04_hardened_lane.rst). The build at f608f9d,
before those commits, is the best top so far. Its timing misses by far after global routing, mostly on single
register hops that cross the die and on a clock latency of about 1.1 ns against the
lanes' 330 ps, and its detailed route had not converged. Every open item is listed with
its figure in `signoff/pending`.

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
from here on needs a reason from a report, a review or a failing test. The top's
remaining misses call for such changes (a register stage after the spine merge of port
1), which the run records name.

Known weaknesses, found by runs and not yet answered:

- The workload figure depends on the split rate. The bench's threshold of 56 gives 17
  commits in the window and 1.0, a threshold of 44 gives 114 commits and 0.971, because
  each partial line costs a later stall while egress is loaded to 100%.
- The lane's global route keeps 36 edges one track over capacity at the staging
  macros' pin edges, although its detailed route is clean (lane runs 06 to 10).
- The clock divider is unknown in a four-state simulation until the first assertion of
  the core reset, so the specification gives a power-up sequence (Resets).
- One lane mutant (an epoch bit written with a fill of zero) and two control mutants
  are believed unobservable and stay survivors.
- The top synthesizes to about twice the estimate, mostly its 17,024 line-buffer flops.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command, run by CI: function checks of the sign-off command, the bench in the four-state simulator, the flow of both levels to detailed route, the early constraint checks and the own checks |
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
