# Top-level testbench runs in Verilator and in the simulator
#
#   make bench-verilator          every run of designs/rfc_top.json, logs in build/bench/verilator/lanes_8
#   make bench-verilator-lanes5   the same with five lanes (bench-five-lanes), logs in build/bench/verilator/lanes_5
#   make bench-poppy              the same in four states
#   make bench-poppy-random       the same from a random two-state start of rfc_top
#   make bench-streams            workload key streams by lane count and threshold, table in
#                                 runs/workload_streams.rst
#
# BENCH_LANES sets the lane count of the Verilator build, and each count has its own folder.
# Each target fails when any run fails, after all runs have been tried.

SIM       ?= poppy
PYTHON    ?= python3
VERILATOR ?= verilator

BENCH_DESIGN  ?= designs/rfc_top.json
BENCH_OUT     ?= build/bench
BENCH_THREADS ?= 4
BENCH_SEED    ?= 1
BENCH_LANES   ?= 8

# runs as words: "+test=random +seed=1" becomes test=random,seed=1
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); \
  print(" ".join(p.replace("+", "").replace(" ", ",") for p in d["bench"]["plusargs"]))')
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')

# $(1): log folder, $(2): command that takes the plusargs of one run
define bench_loop
	@mkdir -p $(1)
	@failed=""; for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(2) $$args > $(1)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$run.log \
	     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)/$$run.log; then \
	    printf '%-22s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-22s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -E 'BENCH FAIL|ERROR|%Error' $(1)/$$run.log)"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi
endef

.PHONY: bench-verilator bench-verilator-build bench-verilator-lanes5 bench-streams bench-poppy bench-poppy-random

# $(1): lane count
bench_verilator_dir = $(BENCH_OUT)/verilator/lanes_$(1)
bench_verilator_binary = $(call bench_verilator_dir,$(1))/obj/$(BENCH_TOP)

bench-verilator-build:
	@mkdir -p $(call bench_verilator_dir,$(BENCH_LANES))
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --top-module $(BENCH_TOP) -f tb/bench.f \
	  +define+RFC_TB_LANES=$(BENCH_LANES) -Mdir $(call bench_verilator_dir,$(BENCH_LANES))/obj -o $(BENCH_TOP) \
	  > $(call bench_verilator_dir,$(BENCH_LANES))/build.log 2>&1 \
	  || { tail -20 $(call bench_verilator_dir,$(BENCH_LANES))/build.log; exit 1; }

bench-verilator: bench-verilator-build
	$(call bench_loop,$(call bench_verilator_dir,$(BENCH_LANES)),$(call bench_verilator_binary,$(BENCH_LANES)))

bench-verilator-lanes5:
	@$(MAKE) --no-print-directory bench-verilator BENCH_LANES=5

# Fails while any stream holds in_ready low outside the commit beats.
STREAMS_OUT ?= runs/workload_streams.rst
STREAMS_LANES ?= 5 6 7 8
bench-streams:
	@for lanes in $(STREAMS_LANES); do $(MAKE) --no-print-directory bench-verilator-build BENCH_LANES=$$lanes || exit 1; done
	$(PYTHON) scripts/workload_streams.py $(foreach lanes,$(STREAMS_LANES),--build $(lanes) $(call bench_verilator_binary,$(lanes))) \
	  --thresholds 4 6 7 8 9 10 11 12 13 14 15 16 20 44 --seeds 101..300 --jobs $(BENCH_THREADS) --logs $(BENCH_OUT)/streams \
	  --output $(STREAMS_OUT)

# Four states from power-up: no --x-initial or -initreg.
bench-poppy:
	$(call bench_loop,$(BENCH_OUT)/poppy,$(SIM) sim -f tb/bench.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) --cache $(BENCH_OUT)/poppy/cache)

bench-poppy-random:
	$(call bench_loop,$(BENCH_OUT)/poppy_random,$(SIM) sim -f tb/bench.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --two-state=random:$(BENCH_SEED) --two-state-module rfc_top --threads $(BENCH_THREADS) \
	  --cache $(BENCH_OUT)/poppy_random/cache)

# Neutral names for the project's make files
.PHONY: bench-four-state bench-five-lanes
bench-four-state: bench-poppy
bench-five-lanes: bench-verilator-lanes5
