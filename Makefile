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

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := rfc_lane rfc_top

.PHONY: help
help:
	@echo "make ci         what CI runs: function checks, flow to detailed route, early checks, own checks"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command and own checks"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make views      hand-off views of both levels"

# Function checks on the sources
.PHONY: function
function:
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff-ci/rfc_top.function
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff-ci/rfc_lane.function

# Early constraint checks on each placed level
.PHONY: early
early: build/rfc_lane/3_place.def build/rfc_top/3_place.def
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS) --early build/rfc_lane/3_place.def --out build/signoff-ci/rfc_lane.early
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS) --early build/rfc_top/3_place.def --out build/signoff-ci/rfc_top.early

# Own checks on the layout
.PHONY: checks
checks: check-vt-rfc_lane check-vt-rfc_top xcheck scan-shift-rfc_lane scan-shift-rfc_top
	python3 scripts/check_floorplan.py rfc_lane
	python3 scripts/check_floorplan.py rfc_top

check-vt-%: route-%
	$(PYTHON) scripts/check_vt_mix.py $*

.PHONY: ci
ci: function bench-poppy route-rfc_lane route-rfc_top early checks equiv-rfc_lane equiv-rfc_top

.PHONY: signoff
signoff: final-rfc_lane views-rfc_lane final-rfc_top
	$(SIGNOFF) run signoff/rfc_lane.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rfc_top.toml -j $(SIGNOFF_JOBS)

.PHONY: views
views: views-rfc_lane views-rfc_top
