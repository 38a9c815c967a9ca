# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run 12b with its eight lanes, the notch at the north-east, the south band and
the spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

**Status.** Both levels are signed off with the release bars at 168085c (Release 1.0 below).
The paragraph that follows tells how the working checkout got there.

**Before the release run.** Both levels were reclosed on a lane without the stagger after a
commit, a rebudget of the lane's ports and a pick register in the split engine (top run 12b at
fe870ce, lane run 11b at 6795433). The top's whole sign-off run on run 12b (2026-12-24, with
`--record`) gives `SIGNOFF FAIL rfc_top (not signed off): 28 passed; failed: levels`: every
design check passes, and `levels` fails because the lane's sign-off report (`SIGNOFF PASS
rfc_lane: 28 passed`, lane run 11b, 18:23) is older than the split engine's RTL, which the
lane's bench reads through the top. Neither level was signed off then, until both
whole runs are made again in order, which the release run does (`make signoff`, below). Flat
timing across both levels, the budget report and the own checks pass on runs 12b and 11b.

## Release 1.0

Release 1.0 is commit 168085c, tagged `v1.0`: both levels reclosed (top run 12b, lane run 11b),
the rebudgeted lane, the hand-off views and integration notes, and the specification with the
throughput derivation. From a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both final DEFs byte for byte and gave, with the release bars
(`runs/release_1_0.rst`):

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's run was made a second time in the same clone after the machine's disk filled during
the first; the own checks (10 of 10), flat timing and the budget report passed after it.
`signoff/pending` is empty. What stays open is listed below under Open and Known weaknesses.

## Targets and results

The top's figures come from its whole sign-off run on run 12b (`runs/signoff_rfc_top.rst`,
`runs/rfc_top_12_closure.rst`); the lane's from its whole run on lane run 11b before fe870ce
(`runs/signoff_rfc_lane.rst`). Flat timing and the budget report ran on both layouts with
`scripts/flat_timing.tcl` and `scripts/budget_report.py`.

| Item | Target | Lane (run 11b, sign-off) | Top (run 12b, sign-off) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +23.2 ps | +3.7 ps (`in_data[442]`) |
| Setup at TT and FF | no negative slack | met | +83.8 ps, +123.8 ps |
| Hold at FF, TT and SS, both modes | no negative slack | +8.5 ps | +4.9 ps (FF, lane 2's `ln_data` into port 0's merge) |
| Port register skew | within 34 ps of the mean arrival | met | 15.2 ps at SS, 16.1 ps at TT, 19.8 ps at FF (2,109 port registers) |
| Static IR drop | lane 0.75%, top 1.75% of the rail | met | 0.97% VDD, 1.11% VSS |
| Power (workload run, TT) | | 110.0 mW | 1,003 mW with eight lanes |
| SLVT share | at most 28% of cells | 12.2% | 13.7% (15,193 of 111,101 cells) |
| Outline (die area goals) | 29,300 um2 lane, 508,200 um2 top | 29,282 um2 | 508,133 um2 (851.96 x 596.43 um, notch 383.18 x 327.78 um) |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck) and LVS | none | pass, pass | DRC pass on 1,032 of 5,160 windows, LVS pass (metal traced to the pins) |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 | 1.0 at the workload threshold of 44 (118 commits in the window) |
| Cells after synthesis | about 34,000 a lane; top planned at 60,000 | 37,630 | 63,870 (black-box lanes) |
| Cells after layout | | 48,047 | 111,101 (run 09n: 129,700) |
| Flat timing across both levels | no negative flat slack | | top's own paths +3.7 ps at SS, hold +5.1 ps at FF; lane port contexts at least +38.4 ps setup and +5.1 ps hold (both modes) |
| Budget report, all eight lanes | no negative context | | none before the rebudget (run 09n) or after it (run 12b) |
| Own checks | pass | | 10 of 10 (`runs/checks.rst`) |

Closed in this round (issue of closure across both levels):

- Flat timing counted the top's port budgets from a reference register picked among all
  registers, the lanes' included; it now picks among the top's own registers as sign-off does,
  and the top's own sign-off paths come out within 0.05 ps in the flat session (run 09n).
- The final report, views and flat timing read OpenROAD's extraction of the final DEF, equal to
  sign-off's parasitics byte for byte; the final report read +5.1 ps on run 12b against
  sign-off's +3.7 ps, a difference not traced.
- The lane's port budgets were derived once from the worst of their eight contexts
  (`runs/lane_rebudget.rst`), with the reports before and after (`runs/budget_report_before.rst`,
  `runs/budget_report_after.rst`), and the lane's model was compared with its netlist in place
  (`runs/model_vs_flat.rst`, -4.3 to +0.2 ps).
- Hold is repaired on extracted wires only: 14,379 hold buffers against 28,574 (run 09n).
- The split engine registers the granted report before the version read (commit latency 7 of
  the 12 allowed cycles), and the stagger of first lines is dropped after a commit.

Open:

- Port 1's hop (the merge's registers in the spine to the slice at the south edge) is closed by
  the ECO alone; its buffer chains alternate between the spine and the channel between the lane
  rows, and a placement hook that straightened them did not close (run 12c).
- The top's setup margin is 3.7 ps and its hold margin 4.9 ps; runs that differ slightly move
  by more (runs 12a to 12c).
- Placement against the routed layout before the ECO agrees within 1.3% of the period on run 12b;
  estimating long wires on M6 and M7 made it read +47.5 ps against -477.8 ps routed (run 09q),
  so the kit's average stays.

What moved the top over the last sessions, each change judged by sign-off:

| Run | Change | Setup at SS (sign-off) | Static drop |
|---|---|---|---|
| s | last layout of the session before last | -131.0 ps, 560 ends, -7.22 ns | |
| u | ECO on OpenROAD's extraction, as sign-off extracts; scan chains in clock gate order | -76.0 ps, 515 ends, -6.39 ns | |
| z | egress words and line buffer entries gated in 16 bit groups, ingress mark one stage later | -51.0 ps, 109 ends, -0.64 ns | 6.25% VDD |
| z5 | core reset source clocked about 30 ps early in the ECO | -34.6 ps, 148 ends, -1.03 ns | 6.25% VDD, 5.39% VSS |
| 09f | lane supply pins in 5.4 um pieces, wider M8 and M9, reset synchronizer beside lane 5, three ECO rounds with hold buffers taken out of failing paths | -17.0 ps, 13 ends, -0.10 ns; hold -16.7 ps at ports (stopped run) | 1.82% VDD, 1.88% VSS |
| 09m | band M5 straps every 2.7 um | -8.0 ps, 5 ends, -0.010 ns; hold met | 1.22% VDD, 1.12% VSS |
| 09n | M9 as three 2.0 um straps a net; late port leaves' slowest stage one size larger; last ECO round sizes up the leaf buffers of two launching registers | +2.0 ps; hold met; port skew 24.7 ps | 1.25% VDD, 1.15% VSS |
| 12b | new lane (no stagger after a commit, rebudget); hold repaired in the ECO alone; split engine pick register | +3.7 ps; hold +4.9 ps; port skew 19.8 ps | 0.97% VDD, 1.11% VSS |

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
needs a reason from a report, a review or a failing test. Since then the top has gained,
each with the report that called for it: register slices at both egress ports, reset
copies by unit and lane strip, `in_ready` copies per lane and copies of the merges'
entry selects (`runs/rfc_top_05_egress_slices.rst`), a third broadcast register per lane
and a register on the egress idle flags (`runs/rfc_top_06_eco_setup.rst`), clock gates by
bit group for the egress words and line buffer entries, the ingress mark one stage later
(`runs/rfc_top_08_extraction_and_gates.rst`), and the split engine's pick register
(`runs/rfc_top_12_closure.rst`). The lane's leaf state closes lines of four after a commit
(the specification, Throughput).

Known weaknesses, found by runs and not yet answered:

- Throughput is 1.0 with random keys at thresholds 44, 20 and 8. Keys that leave one tuple of
  the split leaf in every lane cost two stall beats per commit (0.899 at the rate of the run at
  20, derived), and regular keys after a wave of commits can burst; no testbench run measures
  either.
- The lane's global route keeps some edges one track over capacity at the staging macros' pin
  edges, although its detailed route is clean.
- The clock divider is unknown in a four-state simulation until the first assertion of the
  core reset, so the specification gives a power-up sequence (Resets).
- Mutants believed unobservable at the ports stay survivors (see `runs/signoff_rfc_lane.rst`).
- The top synthesizes to about twice the requirements' estimate, mostly its 17,024 line-buffer
  flops (the specification, Budgets).
- After the rebudget the lane's output hold budgets are looser than some contexts at FF; their
  margin comes from the top's hold repair (integration notes, Known weaknesses).
- The sign-off DRC of the top runs the kit's deck on a fifth of the die's windows (1,032 of
  5,160); the router's own check covers the whole die and found no violation.
- A second `add_pdn_stripe` on M9 in one grid was left out of the grid without a message, so
  the M9 straps of both nets are one pattern of six.
- CI was last run from a fresh clone of 2d55d4e; the release run stands in for it at the
  release commit.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command, run by CI: function checks of the sign-off command, the bench in the four-state simulator, both levels to GDS with the sign-off command's layout checks, the early constraint checks and the own checks |
| `make views-rfc_lane`, `make final-rfc_top` | one level from synthesis to GDS (stages are redone only when the content of their inputs changes) |
| `make signoff` | both levels to GDS, then the whole sign-off run of each level, the own checks, flat timing and the budget report (`SIGNOFF_FLAGS=--release` for the release bars) |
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
written again. The views were first checked on run 09n (332dbab) at c501d6f; the model
against flat timing was made again on run 12b.

| Level | View | File under `build/` | Made by | Checked by |
|---|---|---|---|---|
| `rfc_lane` | abstract | `rfc_lane/views/rfc_lane.lef` | typical session of `views-rfc_lane`; supply straps in 5.4 um pieces (`flow/rfc_lane/views.tcl`) | the top's layout and its whole sign-off run |
| `rfc_lane` | timing models SS, TT, FF | `rfc_lane/views/rfc_lane_{ss,tt,ff}.lib` | one session a corner | the top's whole sign-off run, which times the lanes by them; SS and FF against flat timing of all eight instances (`make model-vs-flat`, -4.3 to +0.2 ps on run 12b, `runs/model_vs_flat.rst`) |
| `rfc_lane` | netlist | `rfc_lane/views/rfc_lane.v` | typical session, equal to `rfc_lane/6_final.v` | own equivalence check against the RTL; flat timing |
| `rfc_lane` | parasitics | `rfc_lane/views/rfc_lane_nom.spef` | the final stage's extraction (OpenROAD's, as sign-off's), copied | flat timing reads it |
| `rfc_lane` | constraints `func`, `shift` | `rfc_lane/views/rfc_lane_{func,shift}.sdc` | one session a mode (`flow/scripts/views_sdc.tcl`) | read back on the view netlist and parasitics at SS and FF (`runs/views.rst`) |
| `rfc_lane` | GDS | `rfc_lane/views/rfc_lane.gds` | the GDS merge of the final stage, copied | the lane's whole sign-off run (DRC, LVS) |
| `rfc_top` | GDS, eight lanes merged | `rfc_top/views/rfc_top.gds` | the GDS merge of the final stage with the lane's GDS, copied | the top's whole sign-off run (DRC on 1,032 of 5,160 windows, LVS); eight placed lanes counted in it |
| `rfc_top` | abstract | `rfc_top/views/rfc_top.lef` | typical session of `views-rfc_top`; obstructions on the L only (`flow/rfc_top/views.tcl`) | not checked by a tool; the pin table of the integration notes is read off it |
| `rfc_top` | timing models SS, TT, FF | `rfc_top/views/rfc_top_{ss,tt,ff}.lib` | one session a corner | not checked against the layout |
| `rfc_top` | netlist | `rfc_top/views/rfc_top.v` (the lanes as `rfc_lane` instances) | typical session, equal to `rfc_top/6_final.v` | own equivalence check against the RTL; flat timing |
| `rfc_top` | parasitics | `rfc_top/views/rfc_top_nom.spef` (the top alone) | the final stage's extraction (OpenROAD's, as sign-off's), copied | flat timing reads it |
| `rfc_top` | constraints `func`, `shift` | `rfc_top/views/rfc_top_{func,shift}.sdc` | one session a mode | read back on the view netlist and parasitics with the lane models at SS and FF (`runs/views.rst`) |

The SRAM macros have a typical view only and no layout in the kit, so their cells in both
GDS files are empty, and every figure that rests on their timing is an estimate.
`make model-vs-flat` times every lane port group of every instance with the lane's model and
with its netlist in place, and joins both tables. On run 12b the model reads at most 4.3 ps
less and 0.2 ps more slack than flat timing at SS and FF, and no port group meets an SRAM in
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
