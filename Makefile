# Tamworth-RFC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/xcheck.mk
include tools/equiv.mk
include tools/scan_shift.mk
include tools/bench.mk
include tests/mutants/mutants.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# A release run passes --release here, so that one pass builds and judges both levels.
SIGNOFF_FLAGS ?=
LEVELS := rfc_lane rfc_top

# The top's floorplan reads the lane's views
floorplan-rfc_top: views-rfc_lane

.PHONY: help
help:
	@echo "make ci         what CI runs: function checks, the lane to GDS and the top to global route, early, layout and own checks"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command and own checks"
	@echo "                (SIGNOFF_FLAGS=--release for the release bars)"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make views      hand-off views of both levels"

# Function checks on the sources
.PHONY: function
function:
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci/rfc_top.function
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci/rfc_lane.function

# Early constraint checks on each placed level
.PHONY: early
early: place-rfc_lane place-rfc_top
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS) --early build/rfc_lane/3_place.def --out build/signoff-ci/rfc_lane.early
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS) --early build/rfc_top/3_place.def --out build/signoff-ci/rfc_top.early

# Layout checks of the sign-off command on both routed levels: illegal macros, unconnected
# supplies, opens, router DRC and slack. The top's misses stand in signoff/pending.
.PHONY: layout-checks
layout-checks: final-rfc_lane final-rfc_top
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing,slack --out build/signoff-ci/rfc_lane.layout
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing,slack --out build/signoff-ci/rfc_top.layout

# Own checks: a miss passes only where signoff/pending lists its key.
CHECK = scripts/run_check.sh
.PHONY: checks
checks: final-rfc_lane final-rfc_top
	@rm -f build/checks_summary.txt
	$(CHECK) floorplan_rfc_lane -- $(PYTHON) scripts/check_floorplan.py rfc_lane
	$(CHECK) floorplan_rfc_top -- $(PYTHON) scripts/check_floorplan.py rfc_top
	$(CHECK) router_drc_rfc_top -- $(PYTHON) scripts/check_router_drc.py rfc_top
	$(CHECK) vt_mix_rfc_lane -- $(PYTHON) scripts/check_vt_mix.py rfc_lane
	$(CHECK) vt_mix_rfc_top -- $(PYTHON) scripts/check_vt_mix.py rfc_top
	$(CHECK) xcheck -- $(MAKE) --no-print-directory xcheck
	$(CHECK) bench_five_lanes -- $(MAKE) --no-print-directory bench-five-lanes
	$(CHECK) scan_shift_rfc_lane -- $(MAKE) --no-print-directory scan-shift-rfc_lane
	$(CHECK) scan_shift_rfc_top -- $(MAKE) --no-print-directory scan-shift-rfc_top
	$(CHECK) equiv_rfc_lane -- $(MAKE) --no-print-directory equiv-rfc_lane
	$(CHECK) equiv_rfc_top -- $(MAKE) --no-print-directory equiv-rfc_top
	$(CHECK) mutant_proofs -- $(MAKE) --no-print-directory mutant-proofs
	@echo "own checks: $$(grep -c ^PASS build/checks_summary.txt) passed, $$(grep -c ^OPEN build/checks_summary.txt) open"

# Throughput over many key streams, outside CI for its run time (about 50 minutes on 4 cores)
.PHONY: throughput-checks
throughput-checks:
	$(CHECK) throughput_key_streams -- $(MAKE) --no-print-directory bench-streams STREAMS_OUT=build/bench/workload_streams.rst

# Across the hierarchy, on both routed levels (outside CI until the top routes)
.PHONY: hierarchy-checks
hierarchy-checks: final-rfc_top
	$(CHECK) budget_report -- $(MAKE) --no-print-directory budget-report

# Hand-off views of both levels against each other, port by port
.PHONY: views-check
views-check: views
	$(CHECK) views_rfc_lane -- $(PYTHON) scripts/check_views.py rfc_lane
	$(CHECK) views_rfc_top -- $(PYTHON) scripts/check_views.py rfc_top

# Flat timing of both levels and the lane port budget report
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4
BUDGET_STAGE ?= after the rebudget

.PHONY: flat budget-report
flat: final-rfc_lane final-rfc_top
	@mkdir -p $(BUILD)/flat
	@for level in rfc_lane rfc_top; do for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(BUILD)/flat/$${level}_$${corner}_$$mode.log; echo "flat $$level $$corner $$mode, log in $$log"; \
	  BUILD=$(BUILD) FLAT_LEVEL=$$level FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  FLAT_SIGNOFF_TIMING=$$([ $$level = rfc_top ] && echo $(BUILD)/signoff/rfc_top/timing/$$mode/$$corner) \
	    $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	done; done; done

budget-report: flat
	$(PYTHON) scripts/budget_report.py --flat-dir $(BUILD)/flat --out $(BUILD)/flat/budget_report_func.rst --stage "$(BUDGET_STAGE)" \
	  --untimed "scan_in,scan_out:with scan_en at 0 the chains are false paths, timed in mode shift"
	$(PYTHON) scripts/budget_report.py --flat-dir $(BUILD)/flat --mode shift --out $(BUILD)/flat/budget_report_shift.rst \
	  --stage "$(BUDGET_STAGE), mode shift"

# Both levels run to GDS in CI
.PHONY: ci
ci: function model-reference bench-four-state early layout-checks checks

.PHONY: signoff
signoff: final-rfc_lane views-rfc_lane final-rfc_top
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks hierarchy-checks throughput-checks views-check

.PHONY: views
views: views-rfc_lane views-rfc_top

# The lane's timing model against flat timing, for every port group of every lane instance
MODEL_CORNERS ?= SS FF
MODEL_THREADS ?= 4
MODEL_RUN ?=

.PHONY: model-vs-flat
model-vs-flat: flat views-rfc_lane
	@mkdir -p $(BUILD)/model
	@BUILD=$(BUILD) $(STA) -no_init -no_splash -threads 1 -exit scripts/lane_sram_ports.tcl \
	  > $(BUILD)/model/lane_sram_ports.log 2>&1 || { tail -5 $(BUILD)/model/lane_sram_ports.log; exit 1; }
	@for corner in $(MODEL_CORNERS); do \
	  log=$(BUILD)/model/rfc_top_$${corner}_func.log; echo "lane model $$corner, log in $$log"; \
	  BUILD=$(BUILD) MODEL_CORNER=$$corner $(STA) -no_init -no_splash -threads $(MODEL_THREADS) -exit \
	    scripts/model_timing.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	$(PYTHON) scripts/model_vs_flat.py --flat $(BUILD)/flat --model $(BUILD)/model --corners "$(MODEL_CORNERS)" \
	  --run "$(MODEL_RUN)" --out $(BUILD)/model/model_vs_flat.rst
