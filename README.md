# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run 14j with its eight lanes, the notch at the north-east, the south band and
the spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png`.

**Status.** Both levels are signed off on lane run 14a and top run 14j (the flow of 2a62f84).
Whole runs with `--record` in the working checkout at 0a0609f (2026-12-25), the lane's first,
because the lane's bench reads the top's RTL:

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The commits after 0a0609f change records, the README, the time-out of the mutant proofs and
the new `make views-check` only, none of which the sign-off reads. The own checks' figures come
from the CI run of 0a0609f, the views check from 2026-12-26 on the same layouts. The top had also passed a whole run at b27917f, before the testbench's new flush check
(`runs/signoff_rfc_top.rst`).

The own checks, flat timing across both levels and the budget report pass on these layouts
(12 of 12 own checks). One requirement stays missed and is listed in `signoff/pending` under the own
check `throughput_thresholds_8_10`: with seven and eight lanes, some random key streams at split
threshold 10 hold `in_ready` low outside the commit beats (below). Release 1.0 (168085c) was the
last release; its layouts are those of runs 12b and 11b, which differ from these.

## Targets and results

The figures come from the whole sign-off runs on top run 14j and lane run 14a
(`runs/signoff_rfc_top.rst`, `runs/signoff_rfc_lane.rst`, `runs/rfc_top_14_balance.rst`). Flat
timing and the budget report ran on both layouts with `scripts/flat_timing.tcl` and
`scripts/budget_report.py`.

| Item | Target | Lane (run 14a, sign-off) | Top (run 14j, sign-off) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +19.3 ps | +7.8 ps (`in_data[454]`) |
| Setup at TT and FF | no negative slack | | +95.5 ps, +142.0 ps |
| Hold at FF, TT and SS, both modes | no negative slack | +10.3 ps | +3.7 ps (FF, `in_data[440]`, both modes) |
| Port register skew | within 34 ps of the mean arrival | pass | pass at SS, TT and FF (the run printed no figure) |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.60% VDD, 0.50% VSS | 1.03% VDD, 1.11% VSS |
| Power (workload run, TT) | | 110.54 mW | 1,006.6 mW with eight lanes |
| SLVT share | at most 28% of cells | 12.8% (6,111 of 47,907 cells) | 14.9% (18,040 of 120,914 cells) |
| Outline (die area goals) | 29,300 um2 lane, 508,200 um2 top | 29,282 um2 | 508,133 um2 (851.96 x 596.43 um, notch 383.18 x 327.78 um) |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck) and LVS | none | pass, pass | DRC pass on 1,032 of 5,160 windows, LVS pass (metal traced to the pins) |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 | 1.0 at the workload threshold of 44 (118 commits in the window) |
| Throughput over random key streams (`make bench-streams`, and seeds 101 to 700 at 8 and 10) | `in_ready` low only in commit beats | | no miss with five or six lanes, at threshold 8, or at 12 and above; at 10, 6 of 600 streams miss with seven lanes (down to 0.99797) and 29 of 600 with eight (down to 0.99366); listed |
| Cells after synthesis | about 34,000 a lane; top planned at 60,000 | 37,021 | 65,504 (black-box lanes) |
| Cells after layout | | 47,656 | 120,895 |
| Flat timing across both levels | no negative flat slack | | top's own paths +7.8 ps at SS, hold +3.7 ps at FF in both modes, the sign-off's worst paths equal within 0.0 ps; lane port contexts at least +19.3 ps setup and +4.3 ps hold (both modes) |
| Budget report, all eight lanes | no negative context | | none (`runs/budget_report_after.rst`, `runs/budget_report_after_shift.rst`) |
| Own checks | pass | | 12 of 12 |

Closed in the last two rounds:

- The top passes its whole sign-off run, levels included, at b27917f and again at 0a0609f
  (before, its whole run had failed levels alone, on a lane report older than two merge changes).
- The testbench checks that `in_ready` first rises after a flush only once every tuple accepted
  before it has left the egress, with a pool case of one tuple of leaf 511 in one lane. It
  catches the lane monitor's `st_idle` mutant, so the lane's draw has no survivor.
- Five survivors of the top's mutant draw are proved to change no output (`make mutant-proofs`,
  own check `mutant_proofs`, `tests/mutants/README.rst`): lane 7's crossing position bit, a line
  queue address bit, lane 0's status capture reset, a leaf record's epoch bit and a staging read.
  Each proof has a broken copy that must fail, and each failed.
- The hand-off views of both levels are read back and compared port by port with the netlist,
  each other and the die (`make views-check`, part of `make signoff`).
- Each egress merge pops from the lane whose line queue holds the most lines (each lane reports
  its count on `ln_level`), round-robin among equals, and a lane passed over 15 times with a
  buffered line goes next. The ports split the lanes evenly at five to seven lanes. With five
  and six lanes no random key stream tried holds `in_ready` outside the commit beats, and with
  seven and eight lanes none does at thresholds other than 10 (the specification, Throughput).
  The testbench's `balance` and `wait_bound` cases and its streams run check it at five to
  eight lanes, and every testbench run passes in a five-lane build (own check
  `bench_five_lanes`).
- The top's clock tree gets a cell at least every 150 um, which kept the port clock leaves
  within 26 ps of the mean at SS and FF. The last ECO round swaps hold buffers on failing ends to
  LVT, takes clock gates and port registers (within 25 ps of the mean) into its capture clock
  delay, and works on the ends below 5 ps (`runs/rfc_top_14_balance.rst`).
- No earlier ECO script or metal patch became unneeded: the layout is built by the same scripted
  flow, whose ECO steps act only where an end misses.

Open:

- Throughput at split threshold 10 with seven and eight lanes, as above. At the hold every queue
  of the fully loaded port stands within a few lines of the high level (eight lanes, seed 289:
  44, 43, 42 and 41), and with seven lanes the other port is nearly empty; lanes are tied to one
  port, and no path takes a lane's lines to the other merge (the specification, Throughput).
- The layout scripts are written for eight lanes (lane n in slot n); with five or six lanes,
  lane 3 belongs to port 1, whose merge is in the upper spine, and the scripts do not place it
  there.
- The top's result depends on the placer's draw by more than the ECO makes up: with the same
  sources the third draw ended at -71.6 ps and the fourth at -8.7 ps before the last ECO steps,
  which closed it (runs 14d to 14j).
- The top's margins are +7.8 ps of setup at SS and +3.7 ps of hold at FF, both on the ingress
  ports, whose hold buffers at FF and setup at SS leave a narrow window.
- One survivor of the top's mutant draw has no proof: lane 0's `bc_valid` stuck at 1 for
  `base_q`. In simulation the base entries that a core reset sends down the broadcast stages
  marked invalid reach lane 0 one to three cycles before its reset ends, so the mutant loads
  nothing that shows; with the shortest reset that the specification allows, that margin was
  reckoned at zero cycles and not simulated.
- The proofs of the queue address and staging read mutants cover 8 of 256 and 4 of 128 data bits
  from a zero power-up, on the argument that every data bit is handled alike.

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
| 14j | egress merges pop the fullest queue (lane `ln_level` port); tree cell every 150 um; LVT hold buffers and later capture clocks on the last failing ends; fourth placement draw | +7.8 ps; hold +3.7 ps; port skew within 34 ps | 1.03% VDD, 1.11% VSS |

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
`reset_core` run), and egress merges that pop the fullest line queue, for which each lane
reports its queue count (the testbench's `balance` and streams runs). The lane's leaf state
closes lines of four after a commit, and its line queues hold `in_ready` from 44 lines (the
specification, Throughput and Queue threshold).

Known weaknesses, found by runs and not yet answered:

- Throughput at split threshold 10 with seven and eight lanes for some random key streams, as
  above. Keys that
  leave one tuple of the split leaf in every lane cost two stall beats per commit (0.899 at
  the rate of the run at 20, derived), and regular keys after a wave of commits can burst; no
  testbench run measures either.
- The lane's global route keeps some edges one track over capacity at the staging macros' pin
  edges, although its detailed route is clean.
- The clock divider is unknown in a four-state simulation until the first assertion of the
  core reset, so the specification gives a power-up sequence (Resets).
- The top synthesizes to about twice the requirements' estimate, mostly its 17,024 line-buffer
  flops (the specification, Budgets).
- After the rebudget the lane's output hold budgets are looser than some contexts at FF; their
  margin comes from the top's hold repair (integration notes, Known weaknesses).
- The sign-off DRC of the top runs the kit's deck on a fifth of the die's windows (1,032 of
  5,160); the router's own check covers the whole die and found no violation.
- A second `add_pdn_stripe` on M9 in one grid was left out of the grid without a message, so
  the M9 straps of both nets are one pattern of six.
- `make signoff` was not run from a clean clone for these layouts; the whole runs above were
  made in the working checkout, the top's on a layout that a second clone built with the same
  flow and sources, taken into the working build folder, where every stage read as unchanged.
  `.ci/run` from a fresh clone of 0a0609f with an empty HOME passed in 65 minutes (own
  checks 12 of 12), and its flow rebuilt both final DEFs byte for byte (SHA-1 `d28acb67` top,
  `736eedae` lane). The CI run on record before it stopped when the disk filled during the own
  checks; the run now prints the free space at its start and end.
- The testbench's wait bound leaves about one ready period of slack, and the long workload
  window starts 1,200 cycles after ingress opens, so at thresholds 12 and 16 the start of the
  wave lies outside it.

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
| `make views-check` | the hand-off views of both levels read back and compared port by port with the netlist, each other and the die (after `make views`) |
| `make mutant-proofs` | formal proofs that the mutant survivors of the sign-off's draw change no output, each beside a broken copy that must fail (about a minute, in the own checks) |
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
against flat timing was made again on run 14j. The lane's views of run 14a were written by the
flow, and the top's views of run 14j by `make views-rfc_top`. `make views-check` reads the views of
both levels back and compares them port by port (`runs/checks.rst`, Hand-off views); the top's
timing models are not compared with timing of its layout.

| Level | View | File under `build/` | Made by | Checked by |
|---|---|---|---|---|
| `rfc_lane` | abstract | `rfc_lane/views/rfc_lane.lef` | typical session of `views-rfc_lane`; supply straps in 5.4 um pieces (`flow/rfc_lane/views.tcl`) | the top's layout and its whole sign-off run |
| `rfc_lane` | timing models SS, TT, FF | `rfc_lane/views/rfc_lane_{ss,tt,ff}.lib` | one session a corner | the top's whole sign-off run, which times the lanes by them; SS and FF against flat timing of all eight instances (`make model-vs-flat`, -1.4 to +4.8 ps on run 14j, `runs/model_vs_flat.rst`) |
| `rfc_lane` | netlist | `rfc_lane/views/rfc_lane.v` | typical session, equal to `rfc_lane/6_final.v` | own equivalence check against the RTL; flat timing |
| `rfc_lane` | parasitics | `rfc_lane/views/rfc_lane_nom.spef` | the final stage's extraction (OpenROAD's, as sign-off's), copied | flat timing reads it |
| `rfc_lane` | constraints `func`, `shift` | `rfc_lane/views/rfc_lane_{func,shift}.sdc` | one session a mode (`flow/scripts/views_sdc.tcl`) | read back on the view netlist and parasitics at SS and FF (`runs/views.rst`) |
| `rfc_lane` | GDS | `rfc_lane/views/rfc_lane.gds` | the GDS merge of the final stage, copied | the lane's whole sign-off run (DRC, LVS) |
| `rfc_top` | GDS, eight lanes merged | `rfc_top/views/rfc_top.gds` | the GDS merge of the final stage with the lane's GDS, copied | the top's whole sign-off run (DRC on 1,032 of 5,160 windows, LVS); eight placed lanes counted in it |
| `rfc_top` | abstract | `rfc_top/views/rfc_top.lef` | typical session of `views-rfc_top`; obstructions on the L only (`flow/rfc_top/views.tcl`) | `make views-check`: pins, directions and size against the netlist, the models and the die; the pin table of the integration notes is read off it |
| `rfc_top` | timing models SS, TT, FF | `rfc_top/views/rfc_top_{ss,tt,ff}.lib` | one session a corner | `make views-check`: pins and directions; not compared with timing of the layout |
| `rfc_top` | netlist | `rfc_top/views/rfc_top.v` (the lanes as `rfc_lane` instances) | typical session, equal to `rfc_top/6_final.v` | own equivalence check against the RTL; flat timing |
| `rfc_top` | parasitics | `rfc_top/views/rfc_top_nom.spef` (the top alone) | the final stage's extraction (OpenROAD's, as sign-off's), copied | flat timing reads it |
| `rfc_top` | constraints `func`, `shift` | `rfc_top/views/rfc_top_{func,shift}.sdc` | one session a mode | read back on the view netlist and parasitics with the lane models at SS and FF (`runs/views.rst`) |

The SRAM macros have a typical view only and no layout in the kit, so their cells in both
GDS files are empty, and every figure that rests on their timing is an estimate.
`make model-vs-flat` times every lane port group of every instance with the lane's model and
with its netlist in place, and joins both tables. On run 14j the model reads at most 1.4 ps
less and 4.8 ps more slack than flat timing at SS and FF (setup of `ln_credit` of lane 0 at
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
| `scripts/`, `tests/` | own checks: floorplan targets, Vt mix, X check, scan shift, flat timing, budget report, view check, mutant proofs |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, log excerpts |
