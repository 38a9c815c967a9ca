# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run s with its eight lanes, the notch at the north-east, the south band and the
spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

The design is **not signed off**. The lane is; the top's first whole sign-off run has
finished, on the layout of run p, with `SIGNOFF FAIL rfc_top (not signed off): 26 passed;
failed: clocks, levels; open: slack, record`. Both failures have since been mended on the
last layout (run s). Its setup at SS misses by 100 to 131 ps on a few hundred ends. The
table says what is met and what is open.

## Targets and results

The lane's figures come from its whole sign-off run F on the GDS that the flow writes at
the last commit (`SIGNOFF PASS rfc_lane: 27 passed`, `runs/signoff_rfc_lane.rst`); its
layout is that of run E at 3619d3a, which the flow rebuilds bit for bit. The top's whole
run was made on run p, built at commit 4a76b75 with the RTL of 384dbd5, which the last
commit has again (`runs/signoff_rfc_top.rst`). Runs r and s are run p's routed database with
the ECO hook of dae8177 and 7ff2398, which sets the port registers' clock leaves at SS
and FF; each was judged with `--only placement,slack,electrical,clocks,levels`
(`runs/rfc_top_07_middle_slice.rst`). The flow at the last commit builds run s.

| Item | Target | Lane (sign-off) | Top |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +29.2 ps | -100.5 ps on 458 ends, TNS -5.5 ns (run p, whole run); -131.0 ps on 560 ends, TNS -7.2 ns (run s, the last layout): **open** |
| Setup at TT | no negative slack | met | met (run p, whole run; run s) |
| Hold at FF, TT and SS, 8 ps uncertainty, both modes | no negative slack | +8.9 ps | met, +3.5 ps (run p, whole run); +5.4 ps (run s) |
| Port register skew | within 34 ps of the mean arrival | met | 44.8 ps at FF and 39.5 ps at TT, 428 of 2,109 registers over (run p, whole run); one register over at 48.3 ps (run r); **pass** at SS, TT and FF (run s) |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.45% VSS | pass (run p, whole run); 1.51% VDD, 1.63% VSS on run m, the same grid |
| SLVT share | at most 28% of cells | 14.4% | 13.3% (run p), 11.9% (run s) |
| Lane utilization | 63% at RTL freeze | 63.0% at trial synthesis, 68.0% routed | |
| Channels between lanes | at most 12 um | | 11.61 um and 11.88 um |
| Outline | L, about 1.4:1, notch 45% x 55% at the north-east | 189.27 x 154.71 um | 851.96 x 596.43 um (1.43:1), notch 383.18 x 327.78 um |
| Layers | lanes M1 to M6, top to M7, power M8 and M9 | pass | pass |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck, 1,032 of 5,160 windows) and LVS | none | pass, pass | pass, pass (run p, whole run) |
| Placement, electrical and levels checks | pass | pass | pass (runs r and s; placement and electrical also in the whole run on p) |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 (workload run) | 1.0 |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (function run on the RTL of 384dbd5) |
| Coverage | 90% of lines and branches | pass | pass |
| Cells after synthesis | about 34,000 a lane, 30,000 top | 37,073 | 64,694 (black-box lanes) |
| Scan | full scan, 16 top chains within 10% | 2 chains of 4,250 flops | 16 chains of 6,358 or 6,359 flops (a lane chain and 2,108 or 2,109 top flops); shift simulation 101,737 bits, none wrong (runs p, r and s) |
| Flat timing and budget report | no negative flat slack | +23.6 ps at SS alone | -96.9 ps at SS (TNS -9.5 ns), hold met at SS and FF in both modes; one lane port context negative, lane 0's `ln_*` at -3.8 ps (run p): **open** |

Closed: the lane partition is signed off and its views are written; the top routes to
GDS with no router violation; its function checks pass on the last RTL; and the top's
first whole sign-off run finished (5,656 s on run p) with 26 checks passed, among them
the kit DRC, LVS, the static drop, placement, electrical, gate-level simulation,
equivalence and the mutants. Its two failures are mended: the levels check failed on
dates in the lane's GDS header, which the GDS merge no longer writes (the lane's run F
judged that GDS, and levels passed on runs r and s), and the port register skew, 44.8 ps
at FF on run p, passed at every corner on run s, whose ECO sets the port registers'
clock leaves at SS and FF. The own checks pass on runs r and s: floorplan, router DRC, Vt mix, X
check, scan shift through all 16 chains and equivalence of both levels
(`runs/checks.rst`).

Open: the top's setup at SS, mostly on port 1's hop from the merge's output registers in
the spine to its slice at the south pins (400 um over the lanes), then a few input
ports, the merges' read multiplexers and one reset copy. Setting the port registers'
clock leaves for the skew bound at FF moves port 1's slice later at SS, and the hop
into it then takes more hold buffers (run r: -132.4 ps). A middle slice for port 1
was tried in run q and not kept: the first half of the hop detoured over the lane row
and global route's hold repair took 67,408 buffers (`runs/rfc_top_07_middle_slice.rst`,
branch `middle-slice`, 7cfd2c4). No whole sign-off run has been made on run s. Every open item is listed with its figure in
`signoff/pending`.

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
needs a reason from a report, a review or a failing test. Since then the top has gained,
each with the report that called for it: register slices at both egress ports, reset
copies by unit and lane strip, `in_ready` copies per lane and copies of the merges'
entry selects (`runs/rfc_top_05_egress_slices.rst`), a third broadcast register per lane
and a register on the egress idle flags (`runs/rfc_top_06_eco_setup.rst`). A middle
slice for port 1 and reset copies for the split engine's middle stage (98d0c8f) were
taken out again (9f4ae1a) after their layout came out worse. The lane's RTL is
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
- The top synthesizes to about twice the estimate, mostly its 17,024 line-buffer flops,
  and hold repair adds about 40,000 buffers, most on scan hops between line buffer
  entries behind different clock gates.
- Results between top runs that differ only slightly vary by up to 100 ps of setup
  (runs f3, g and i), so a single run does not settle a setting. Run o, which only snapped
  the region boxes to whole sites, ended at -845 ps after a hard ECO route; the cause was
  not found.
- The stages of runs m to p up to detailed routing ran with six threads and the ECO and
  final stages with eight, the default of the make include; run s's ECO and final stages
  ran with twelve. A rebuild from an empty folder with eight threads has not been
  compared with run s.
- The port register skew bound and port 1's hop pull against each other: the ECO hook
  delays port 1's slice leaves by up to three buffers for the bound at FF, which makes
  the hop's hold harder and its setup worse at SS (run r).
- Global route's estimates of the top's clock arrivals differ from the extracted ones by
  up to 150 ps (mean 920 ps against 765 ps in run q), so its hold repair inserts 40,000
  to 67,000 buffers, many on long hops whose setup they then spoil.
- No whole sign-off run has been made on runs r and s; their DRC, LVS, static drop and
  gate-level simulation were not run again after their ECO.
- The placement estimates of the tree stage do not show the port registers' skew that
  the extracted wires give (32 ps on the ingress strip in run l, 28 ps on the egress
  slices in run m), so the ECO stage sets those leaves after routing.
- CI was last run at the previous landing (passed in 2,967 s), before this session's
  changes to the ECO hook and the GDS merge.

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
