# Scan shift simulation through every chain of a level's last layout netlist
#
#   make scan-shift-rfc_lane scan-shift-rfc_top    log in build/checks/scan/LEVEL/sim.log
#   make scan-shift-LEVEL SCAN_NETLIST=FILE        the same on another netlist of the level
#
# Needs check_netlist and CHECK_OUT from equiv.mk.

SCAN_PERIOD_NS ?= 5.0
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_GROUPS = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020

# The top's chains run through the lanes, which take the lane's own netlist as their model.
SCAN_BLOCKS_rfc_top = rfc_lane
scan-shift-rfc_top: scan-shift-rfc_lane

# The kit models only its RVT cells, so the LVT and SLVT ones are run-time copies under their own
# names. Sequential cells come from the generated shift models instead, whose nonblocking updates
# keep a zero-delay clock tree free of races.
scan-shift-%:
	@rm -rf $(CHECK_OUT)/scan/$*
	@mkdir -p $(CHECK_OUT)/scan/$*/kit
	@$(if $(SCAN_NETLIST),cp $(SCAN_NETLIST) $(CHECK_OUT)/scan/$*/layout.v,$(call check_netlist,$*,$(CHECK_OUT)/scan/$*/layout.v))
	$(PYTHON) scripts/scan_shift.py $(CHECK_OUT)/scan/$*/layout.v --top $* --out $(CHECK_OUT)/scan/$* \
	  $(foreach block,$(SCAN_BLOCKS_$*),--block $(block)=$(CHECK_OUT)/scan/$(block)/layout.v) --period-ns $(SCAN_PERIOD_NS)
	@for group in $(SCAN_KIT_GROUPS); do \
	  cp $(SCAN_KIT_MODELS)/asap7sc7p5t_$$group.v $(CHECK_OUT)/scan/$*/kit/; \
	  for vt in L SL; do \
	    sed -E "s/(_ASAP7_75t)_R\b/\1_$$vt/g" $(SCAN_KIT_MODELS)/asap7sc7p5t_$$group.v \
	      > $(CHECK_OUT)/scan/$*/kit/asap7sc7p5t_$$(echo $$group | sed s/RVT/$$vt/).v; \
	  done; \
	done
	$(SIM) sim -nospecify --top scan_shift_tb --threads $(CHECK_THREADS) --cache $(CHECK_OUT)/scan/$*/cache \
	  $(CHECK_OUT)/scan/$*/kit/*.v $(CHECK_OUT)/scan/$*/shift_models.v $(wildcard rtl/macros/fake*.sv) \
	  -f $(CHECK_OUT)/scan/$*/blocks.f $(CHECK_OUT)/scan/$*/layout.v $(CHECK_OUT)/scan/$*/scan_shift_tb.sv \
	  > $(CHECK_OUT)/scan/$*/sim.log 2>&1 || { tail -20 $(CHECK_OUT)/scan/$*/sim.log; exit 1; }
	@grep -q '^SCAN SHIFT PASS' $(CHECK_OUT)/scan/$*/sim.log || { tail -20 $(CHECK_OUT)/scan/$*/sim.log; exit 1; }
	@grep -E '^(FIGURE|SCAN)' $(CHECK_OUT)/scan/$*/sim.log
