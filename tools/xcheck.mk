# Four-state X check of the top in the simulator
#
#   make xcheck                     rfc_top from power-up, log in build/checks/xcheck/xcheck.log
#   make xcheck XCHECK_RTL=DIR      the same on a copy of the rtl/ folder

XCHECK_RTL ?= rtl
XCHECK_OUT ?= $(BUILD)/checks/xcheck
XCHECK_SEED ?= 1
XCHECK_SOURCES = $(XCHECK_RTL)/common/rfc_pkg.sv \
  $(filter-out $(XCHECK_RTL)/common/rfc_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/common/*.sv))) \
  $(sort $(wildcard $(XCHECK_RTL)/macros/*.sv)) \
  $(sort $(wildcard $(XCHECK_RTL)/lane/*.sv)) \
  $(sort $(wildcard $(XCHECK_RTL)/top/*.sv)) \
  tests/xcheck/rfc_xcheck_tb.sv

# Registers and memories start at X, which is the point of the check: no --x-initial or -initreg.
.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_OUT)
	$(SIM) sim --top rfc_xcheck_tb --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) \
	  --cache $(XCHECK_OUT)/cache $(XCHECK_SOURCES) > $(XCHECK_OUT)/xcheck.log 2>&1 \
	  || { tail -30 $(XCHECK_OUT)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_OUT)/xcheck.log || { tail -30 $(XCHECK_OUT)/xcheck.log; exit 1; }
	@grep -E '^(xcheck|FIGURE|XCHECK)' $(XCHECK_OUT)/xcheck.log

XCHECK_THREADS ?= 4
