# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run 13d with its eight lanes, the notch at the north-east, the south band and
the spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

**Status.** Both levels were laid out again after two repairs of the RTL, by the flow of
3c2c50d, and signed off in the working checkout (2026-12-25, whole runs with `--record`, the
lane's at 3c2c50d and then the top's at a103c53, which changed documents and make targets
only):

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks (10 of 10), flat timing across both levels and the budget report pass on these
layouts. One requirement stays missed and is listed in `signoff/pending` under the own check
`throughput_thresholds_8_10`: some random key streams at split thresholds 8 and 10 hold
`in_ready` low outside the commit beats (below). Release 1.0 (168085c) was the last release;
its layouts are those of runs 12b and 11b, which differ from these.

## Targets and results

The figures come from the whole sign-off runs on top run 13d and lane run 12a
(`runs/signoff_rfc_top.rst`, `runs/signoff_rfc_lane.rst`, `runs/rfc_top_13_repair.rst`). Flat
timing and the budget report ran on both layouts with `scripts/flat_timing.tcl` and
`scripts/budget_report.py`.

| Item | Target | Lane (run 12a, sign-off) | Top (run 13d, sign-off) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +11.6 ps | +9.3 ps (`in_data[625]`) |
| Setup at TT and FF | no negative slack | +124.9 ps, +176.7 ps | +102.4 ps, +148.3 ps |
| Hold at FF, TT and SS, both modes | no negative slack | +9.8 ps | +5.2 ps (FF, mode `shift`); +6.2 ps in `func` (`eg0_ready` into port 0's bit-group gate) |
| Port register skew | within 34 ps of the mean arrival | 11.8 ps at SS | 28.7 ps at SS, 28.9 ps at TT, 29.9 ps at FF (2,109 port registers) |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.59% VDD, 0.53% VSS | 1.02% VDD, 1.24% VSS |
| Power (workload run, TT) | | 110.25 mW | 1,004.9 mW with eight lanes |
| SLVT share | at most 28% of cells | 10.4% | 16.4% (18,005 of 109,923 cells) |
| Outline (die area goals) | 29,300 um2 lane, 508,200 um2 top | 29,282 um2 | 508,133 um2 (851.96 x 596.43 um, notch 383.18 x 327.78 um) |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck) and LVS | none | pass, pass | DRC pass on 1,032 of 5,160 windows, LVS pass (metal traced to the pins) |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 | 1.0 at the workload threshold of 44 (118 commits in the window) |
| Throughput over 200 key streams a threshold (`make bench-streams`) | `in_ready` low only in commit beats | | no miss at 12, 16, 20 and 44; 9 streams miss at 8 (down to 0.99545) and 89 at 10 (down to 0.98529); listed |
| Cells after synthesis | about 34,000 a lane; top planned at 60,000 | 37,692 | 63,812 (black-box lanes) |
| Cells after layout | | 47,634 | 109,923 (run 12b: 111,101) |
| Flat timing across both levels | no negative flat slack | | top's own paths +9.3 ps at SS, hold +6.2 ps (func) and +5.2 ps (shift) at FF, the sign-off's worst paths equal within 0.0 ps; lane port contexts at least +59.0 ps setup and +9.6 ps hold (both modes) |
| Budget report, all eight lanes | no negative context | | none (`runs/budget_report_after.rst`, `runs/budget_report_after_shift.rst`) |
| Own checks | pass | | 10 of 10 |

Closed in this round:

- A write whose beats were accepted as a core reset reached the `axil_clk` domain, or whose
  previous B was taken during the reset, was carried out while the reset held the register
  file, and lost with an OKAY response. A write now waits while the core reset blocks the
  channels and takes effect on the reset register file (4c3c241). The testbench's
  `reset_core` run covers both cases and failed eight times on the former RTL.
- Random key streams at split thresholds 8 to 16 held `in_ready` low outside the commit
  beats. The line queues' high level is 44 in place of 40, the most that their 19 beats of
  headroom allow with a line to spare (209ae84). Over 200 streams a threshold the misses fell
  from 31, 159, 17 and 9 to 9, 89, 0 and 0 at 8, 10, 12 and 16, and the testbench's `streams`
  run keeps five streams that missed with the level of 40. At 8 and 10 the miss stays, and its
  cause is the egress bandwidth that the requirements fix (the specification, Throughput).
- The interface document says in which cycle a register read and write take their values, and
  gives the outcomes and bounds at resets, threshold changes and a FLUSH write during a flush.
  INIT_BUSY clears at most 140 `clk` cycles after `rst_n` rises.
- The top's last ECO round clocks capturing registers later, and moves ends ahead of hold
  buffers, where setup still misses. The flow draws the placer's third draw, which closed
  with no such change (`runs/rfc_top_13_repair.rst`).

Open:

- Throughput at split thresholds 8 and 10, as above.
- The top's result depends on the placer's draw by more than the ECO makes up: the first draw
  ended at -39.3 ps, and at -16.8 ps with the new ECO steps, the second did not finish detailed
  routing, and the third closed at +10.0 ps (runs 13a to 13d).
- Port 1's hop (the merge's registers in the spine to the slice at the south edge) is closed by
  the ECO's sizing; its buffer chains alternate between the spine and the channel between the
  lane rows.
- The top's margins are +9.3 ps of setup at SS, +5.2 ps of hold at FF, and 4.1 ps of port
  skew (29.9 of 34 ps at FF, port 0's slice).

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
| 13d | AXI4-Lite write repair; lane with the queue level of 44; third placement draw | +9.3 ps; hold +5.2 ps; port skew 29.9 ps | 1.02% VDD, 1.24% VSS |

RTL freeze is declared at commit 7a5bad6: the lane core is fixed at 188.838 x 154.170 um
from the trial synthesis at 63% (see the specification, Floorplan), and an RTL change
needs a reason from a report, a review or a failing test. Since then the top has gained,
each with the report that called for it: register slices at both egress ports, reset
copies by unit and lane strip, `in_ready` copies per lane and copies of the merges'
entry selects (`runs/rfc_top_05_egress_slices.rst`), a third broadcast register per lane
and a register on the egress idle flags (`runs/rfc_top_06_eco_setup.rst`), clock gates by
bit group for the egress words and line buffer entries, the ingress mark one stage later
(`runs/rfc_top_08_extraction_and_gates.rst`), the split engine's pick register
(`runs/rfc_top_12_closure.rst`), and a write that waits out the core reset (the testbench's
`reset_core` run). The lane's leaf state closes lines of four after a commit, and its line
queues hold `in_ready` from 44 lines (the specification, Throughput and Queue threshold).

Known weaknesses, found by runs and not yet answered:

- Throughput at split thresholds 8 and 10 for some random key streams, as above. Keys that
  leave one tuple of the split leaf in every lane cost two stall beats per commit (0.899 at
  the rate of the run at 20, derived), and regular keys after a wave of commits can burst; no
  testbench run measures either.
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
- `make signoff` was not run from a clean clone for these layouts; the whole runs above were
  made in the working checkout on a build folder that started empty. `.ci/run` from a fresh
  clone of 55df81f with an empty HOME passed in about 64 minutes, and its flow rebuilt both
  final DEFs byte for byte (SHA-1 `1c673910` top, `d8398a52` lane).

## Release 1.0

Release 1.0 is commit 168085c: both levels closed then (top run 12b, lane run 11b), the
rebudgeted lane, the hand-off views and integration notes, and the specification with the
throughput derivation. From a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both final DEFs byte for byte and gave, with the release bars
(`runs/release_1_0.rst`):

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's run was made a second time in the same clone after the machine's disk filled during
the first. The layouts of 168085c carry the two RTL faults mended since.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command, run by CI: function checks of the sign-off command, the bench in the four-state simulator, both levels to GDS with the sign-off command's layout checks, the early constraint checks and the own checks |
| `make views-rfc_lane`, `make final-rfc_top` | one level from synthesis to GDS (stages are redone only when the content of their inputs changes) |
| `make signoff` | both levels to GDS, then the whole sign-off run of each level, the own checks, flat timing, the budget report and the key-stream throughput check (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make bench-five-lanes` | every testbench run in a build of five lanes (`BENCH_LANES` sets the lane count of the testbench build; about a minute) |
| `make bench-streams` | the workload run over 200 key streams at each of six split thresholds, in builds of five and eight lanes, table in `runs/workload_streams.rst` (about 8 minutes on 4 cores) |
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
against flat timing was made again on run 13d. The top's views of run 13d were written by
`make views-rfc_top` and were not read back.

| Level | View | File under `build/` | Made by | Checked by |
|---|---|---|---|---|
| `rfc_lane` | abstract | `rfc_lane/views/rfc_lane.lef` | typical session of `views-rfc_lane`; supply straps in 5.4 um pieces (`flow/rfc_lane/views.tcl`) | the top's layout and its whole sign-off run |
| `rfc_lane` | timing models SS, TT, FF | `rfc_lane/views/rfc_lane_{ss,tt,ff}.lib` | one session a corner | the top's whole sign-off run, which times the lanes by them; SS and FF against flat timing of all eight instances (`make model-vs-flat`, -4.3 to +1.9 ps on run 13d, `runs/model_vs_flat.rst`) |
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
with its netlist in place, and joins both tables. On run 13d the model reads at most 4.3 ps
less and 1.9 ps more slack than flat timing at SS and FF (setup of `ln_credit` of lane 1 at
SS), and no port group meets an SRAM in its first stage. How the views are used at the chip is in the integration notes, section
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
