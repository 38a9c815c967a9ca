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

The design is **not signed off**. The lane is; the top is routed to GDS, and its last
layout misses setup at SS by about 100 ps on a few hundred ends. The table says what is
met and what is open.

## Targets and results

The lane's figures come from its whole sign-off run at commit 3619d3a (`SIGNOFF PASS
rfc_lane: 28 passed`, `runs/signoff_rfc_lane.rst`). The flow at the last commit rebuilds
that lane bit for bit (final database, netlist and views unchanged in runs l to p). The
top's last layout is run p, built at commit 4a76b75 (`runs/rfc_top_06_eco_setup.rst`).
Its figures come from sign-off runs with `--only` on that layout or on run n, which has
the same netlist; items marked *k* come from the whole run on the earlier layout of
d7bffb9 (`runs/signoff_rfc_top.rst`), and were not run again on run p. No whole sign-off
run has finished on the last layout.

| Item | Target | Lane (sign-off) | Top |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +29.2 ps | -100.5 ps on 458 ends, TNS -5.5 ns (run p): **open** |
| Setup at TT | no negative slack | met | met (run n) |
| Hold at FF, TT and SS, 8 ps uncertainty, both modes | no negative slack | +8.9 ps | met, +3.5 ps (run p) |
| Port register skew | within 34 ps of the mean arrival | met | 59 ps on run m, 1,018 of 2,109 registers over; the clocks check was not run on run p, whose timing tables put the egress slices up to 44.8 ps early at FF: **open** |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.45% VSS | 1.51% VDD, 1.63% VSS (run m, the same grid) |
| SLVT share | at most 28% of cells | 14.4% | 13.3% |
| Lane utilization | 63% at RTL freeze | 63.0% at trial synthesis, 68.0% routed | |
| Channels between lanes | at most 12 um | | 11.61 um and 11.88 um |
| Outline | L, about 1.4:1, notch 45% x 55% at the north-east | 189.27 x 154.71 um | 851.96 x 596.43 um (1.43:1), notch 383.18 x 327.78 um |
| Layers | lanes M1 to M6, top to M7, power M8 and M9 | pass | pass |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck, 1,032 of 5,160 windows) and LVS | none | pass, pass | pass, pass (*k*) |
| Placement and electrical checks | pass | pass | pass (run p) |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 (workload run) | 1.0 |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (function run on the RTL of 384dbd5) |
| Coverage | 90% of lines and branches | pass | pass |
| Cells after synthesis | about 34,000 a lane, 30,000 top | 37,073 | 64,694 (black-box lanes) |
| Scan | full scan, 16 top chains within 10% | 2 chains of 4,250 flops | 16 chains of 6,358 or 6,359 flops (a lane chain and 2,108 or 2,109 top flops); shift simulation 101,737 bits, none wrong (run p) |
| Flat timing and budget report | no negative flat slack | +23.6 ps at SS alone | -96.9 ps at SS (TNS -9.5 ns), hold met at SS and FF in both modes; one lane port context negative, lane 0's `ln_*` at -3.8 ps (run p): **open** |

Closed: the lane partition is signed off and its views are written; the top routes to
GDS with no router violation; its function checks pass on the last RTL; the static drop
meets its 1.75% share since the M8 straps were doubled and the bumps are fed along their
pads, as the specification states; and the sign-off DRC of the top, which runs its
windows side by side since version 1.6d of the command, passed on the layout of d7bffb9
(5,039 s). The own checks pass on run p: floorplan, router DRC, Vt mix, X check, scan
shift through all 16 chains and equivalence of both levels (`runs/checks.rst`).

Open: the top's setup at SS, mostly on port 1's hop from the merge's output registers in
the spine to its slice at the south pins (400 um over the lanes), then a few input
ports, the merges' read multiplexers and one reset copy; the port register skew bound,
failed on run m and addressed in run n by timing the port register clock leaves on the
extracted wires, but not measured again; and a whole sign-off run on the last layout,
which did not fit in the session after the layout of run n had to be mended
(`runs/rfc_top_06_eco_setup.rst`). Every open item is listed with its figure in
`signoff/pending`.

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
needs a reason from a report, a review or a failing test. Since then the top has gained,
each with the report that called for it: register slices at both egress ports, reset
copies by unit and lane strip, `in_ready` copies per lane and copies of the merges'
entry selects (`runs/rfc_top_05_egress_slices.rst`), a third broadcast register per lane
and a register on the egress idle flags (`runs/rfc_top_06_eco_setup.rst`). The lane's RTL
is unchanged.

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
  (runs f3, g and i), so a single run does not settle a setting. Run o, which only snapped
  the region boxes to whole sites, ended at -845 ps after a hard ECO route; the cause was
  not found.
- The stages of runs m to p up to detailed routing ran with six threads and the ECO and
  final stages with eight, the default of the make include. A rebuild from an empty
  folder with eight threads has not been compared with run p.
- The placement estimates of the tree stage do not show the port registers' skew that
  the extracted wires give (32 ps on the ingress strip in run l, 28 ps on the egress
  slices in run m), so the ECO stage sets those leaves after routing.
- CI was last run from an empty folder in the previous session (passed in 3,628 s),
  before this session's changes to the RTL, the ECO stage and the floorplan.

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
