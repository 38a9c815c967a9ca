# Tamworth-RFC

Tamworth-RFC is an adaptive hash-repartitioning exchange engine for one HBM stack of an
analytics accelerator. Eight lanes take one 128-bit tuple (64-bit key, 64-bit payload)
each per cycle, hash it through a split map that grows while traffic runs into one of
512 leaves, pack four tuples of a leaf into a 512-bit line and send the lines out on two
536-bit egress ports. It is built in ASAP7 at 1.47 GHz (680 ps) as eight placed copies
of one hardened lane partition (`rfc_lane`, 11 SRAM macros each) and a top (`rfc_top`).

<img src="doc/images/rfc_top_route.png" width="480" alt="Routed top: eight lanes around the notch, the bands and the spine">

The routed top of run 15b with its eight lanes, the notch at the north-east, the south band and
the spine between the lane rows. The placed top is in `doc/images/rfc_top_place.png`, the
routed lane in `doc/images/rfc_lane_route.png` (pictures by `make images-rfc_top` and
`make images-rfc_lane`).

**Status.** Both levels are signed off on lane run 15a and top run 15b, laid out by
the flow of 4ab3cc1. Whole runs with `--record` in the working checkout at 0f843f4
(2026-12-26), the lane's first, because the lane's bench reads the top's RTL:

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The commits after 0f843f4 change the mutant proofs, records, documents and this README, none of
which the sign-off reads. The own checks pass on these layouts (12 of 12, `runs/checks.rst`),
and so do flat timing across both levels and the budget report (`make hierarchy-checks`). The
pending list is empty: every requirement that the project measures is met. Release 1.0 (168085c) was
the last release; its layouts are those of runs 12b and 11b, which differ from these.

## Targets and results

The figures come from the whole sign-off runs on top run 15b and lane run 15a
(`runs/signoff_rfc_top.rst`, `runs/signoff_rfc_lane.rst`, `runs/rfc_top_15_held_lines.rst`).

| Item | Target | Lane (run 15a, sign-off) | Top (run 15b, sign-off) |
|---|---|---|---|
| Setup at SS, 680 ps, 5% OCV, 20 ps uncertainty | no negative slack | +5.1 ps | +4.7 ps (`in_data[333]`) |
| Setup at TT and FF | no negative slack | +123.9 ps, +171.9 ps | +90.2 ps, +133.6 ps |
| Hold at FF, TT and SS, both modes | no negative slack | +9.7 ps | +1.6 ps (FF, `in_data[376]`, both modes) |
| Port register skew | within 34 ps of the mean arrival | 19.7 ps | 31.6 ps |
| Static IR drop | lane 0.75%, top 1.75% of the rail | 0.63% VDD, 0.58% VSS | 1.08% VDD, 1.12% VSS |
| Power (workload run, TT) | | 109.81 mW | 1,000.9 mW with eight lanes |
| SLVT share | at most 28% of cells | 13.4% (6,481 of 48,541 cells) | 16.2% (18,225 of 112,573 cells) |
| Outline (die area goals) | 29,300 um2 lane, 508,200 um2 top | 29,282 um2 | 508,133 um2 (851.96 x 596.43 um, notch 383.18 x 327.78 um) |
| Router DRC | none | 0 | 0 |
| Kit DRC (sign-off deck) and LVS | none | pass, pass | DRC pass on 1,032 of 5,160 windows, LVS pass (metal traced to the pins) |
| Throughput (`bench_ingress_efficiency`) | at least 0.998 | 1.0 | 1.0 at the workload threshold of 44 (118 commits in the window) |
| Throughput over random key streams (`make bench-streams`, own check `throughput_key_streams`) | `in_ready` low only in commit beats | | 11,200 streams at thresholds 4 to 44 with five to eight lanes, none misses (`runs/workload_streams.rst`) |
| Cells after synthesis | about 34,000 a lane; top planned at 60,000 | 38,408 | 65,504 (black-box lanes) |
| Cells after layout | | 48,541 | 112,573 |
| Flat timing across both levels | no negative flat slack | | top's own paths +4.7 ps at SS, hold +1.6 ps at FF in both modes, the sign-off's 30 worst paths of each report equal; lane port contexts at least +32.6 ps setup and +8.3 ps hold |
| Budget report, all eight lanes | no negative context | | none (`runs/budget_report_after.rst`, `runs/budget_report_after_shift.rst`) |
| Own checks | pass | | 12 of 12 |

## What is closed and what is open

Closed:

- Throughput. A commit holds one or two staged tuples of the split leaf until the leaf's next
  tuple in the lane, so the partial lines of a wave of commits take their slots while the split
  leaves refill (the specification, Split engine and the commit beat, and Throughput). No
  random key stream of `make bench-streams` (thresholds 4 to 44, five to eight lanes, 200
  streams each) holds `in_ready` low outside the commit beats, nor any of 40 streams a threshold
  with a window of 20,006 cycles, and from ingress opening on no queue reaches its high level at
  thresholds 2 to 10 (540 eight-lane streams). The streams run of the testbench holds eight-lane streams at
  thresholds 9, 10 and 13 that the lane without the hold fails.
- The egress merges pop the fullest line queue, round-robin among equals, and a lane passed over
  16 times with a buffered line goes next (the interface, When requests meet).
- Hold and setup of both levels, IR drop, DRC and LVS, as in the table.

Open:

- The layout scripts are written for eight lanes (lane n in slot n); with five or six lanes,
  lane 3 belongs to port 1, whose merge is in the upper spine, and the scripts do not place it
  there.
- The top's result depends on the placer's draw by more than one ECO round makes up. With new
  lane timing models the draw changed, and the third ECO round's hold buffers left an ingress
  end at -6.3 ps once routed; a fourth round closed it (top runs 15a and 15b).
- The margins are thin: the top meets setup at SS by +4.7 ps and hold at FF by +1.6 ps, both on ingress ports, and the lane's setup
  fell to +5.1 ps on a base-hash path that the change did not touch.
- One survivor of the top's mutant draw has no proof: lane 0's `bc_valid` stuck at 1 for
  `base_q`. In simulation the base entries that a core reset sends down the broadcast stages
  marked invalid reach lane 0 one to three cycles before its reset ends; with the shortest reset
  that the specification allows, that margin was reckoned at zero cycles and not simulated. The
  proof of the queue address survivor covers 8 of 256 data bits from a zero power-up, and the
  proof of `status_rst_n` compares the status flags only out of reset.
- Held lines that still wait when the pool is used up stay in the queues of a fully loaded
  port as a backlog: in windows of 20,006 cycles a port held 17 to 89 lines after the last
  commit, against 6 to 51 without the hold (run record "Run 15: held partial lines"). No
  stream tried reached the high level, but nothing bounds that backlog below it.
- Two terms of the lane's hold logic are redundant (`!record.held` in the line-complete test
  and in the commit's three-tuple send), because a held record always has started set and a
  fill of 1 or 2. A mutant of either can change no output, and no check can catch it.
- The testbench's egress balance case at threshold 16 (`+balance=0:16`, not in the run list)
  fails with "lane 0 did not catch up", with and without the hold; it was not looked into.
- The twelve bench runs take 34 s together in Verilator, near the sign-off command's guide of
  40 s.
- The keys that leave one tuple of the split leaf in every lane and none in the new leaf, and
  regular keys after a wave of commits, are not simulated (the specification, Throughput).
- After the rebudget the lane's output hold budgets are looser than some contexts at FF; their
  margin comes from the top's hold repair (integration notes, Known weaknesses).
- The top's timing models are not compared with timing of its layout, and the lane's model was
  last compared with flat timing on run 14j.
- The testbench's wait bound leaves about one ready period of slack, and the long workload
  window starts 1,200 cycles after ingress opens, so at thresholds 12 and 16 the start of the
  wave lies outside it.
- The lane's global route keeps some edges over capacity at the staging macros' pin edges,
  although its detailed route is clean.
- The clock divider is unknown in a four-state simulation until the first assertion of the
  core reset, so the specification gives a power-up sequence (Resets).
- The top synthesizes to about twice the requirements' estimate, mostly its 17,024 line-buffer
  flops (the specification, Budgets).
- The sign-off DRC of the top runs the kit's deck on a fifth of the die's windows; the router's
  own check covers the whole die and found no violation.
- A second `add_pdn_stripe` on M9 in one grid was left out of the grid without a message, so
  the M9 straps of both nets are one pattern of six.
- `make signoff` was not run from a clean clone for these layouts; the whole runs were made in
  the working checkout, on the layouts that its flow built.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command, run by CI: function checks of the sign-off command, the bench in the four-state simulator, both levels to GDS with the sign-off command's layout checks, the early constraint checks and the own checks |
| `make views-rfc_lane`, `make final-rfc_top` | one level from synthesis to GDS (stages are redone only when the content of their inputs changes) |
| `make signoff` | both levels to GDS, then the whole sign-off run of each level, the own checks, flat timing, the budget report and the key-stream throughput check (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views-check` | the hand-off views of both levels read back and compared port by port with the netlist, each other and the die (after `make views`) |
| `make mutant-proofs` | formal proofs that the mutant survivors of the sign-off's draw change no output, each beside a broken copy that must fail (about a minute, in the own checks) |
| `make bench-five-lanes` | every testbench run in a build of five lanes (`BENCH_LANES` sets the lane count of the testbench build; about a minute) |
| `make bench-streams` | the workload run over 200 key streams at each of 14 split thresholds (4 to 44), in builds of five to eight lanes, table in `runs/workload_streams.rst` (about an hour on 4 cores, `BENCH_THREADS`) |
| `make model` | the Murphi models of the split protocol and the leaf-state pipeline (outside CI; needs the `rumur` package; about four minutes) |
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
against flat timing was last made on run 14j. The lane's views of run 15a and the top's views of
run 15b were written by the flow (`make views-rfc_top`). `make views-check` reads the views of
both levels back and compares them port by port (`runs/checks.rst`); the top's timing models are
not compared with timing of its layout.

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
