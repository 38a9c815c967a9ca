# Equivalence of each level's last layout netlist with its RTL
#
#   make equiv-rfc_lane equiv-rfc_top    log in build/checks/equiv/LEVEL/eqcheck.log
#   make equiv-LEVEL EQUIV_NETLIST=FILE  the same on another netlist of the level
#
# Only exit 0 of the checker passes: not equivalent (1), no answer (2) and every refusal fail.

CHECK_THREADS ?= 4
CHECK_OUT ?= $(BUILD)/checks
CHECK_STAGES = 6_final 5_2_route 5_1_grt 4_cts 3_place
EQUIV_WALL_S ?= 3600
EQUIV_BLACKBOXES_rfc_top = rfc_lane

empty :=
space := $(empty) $(empty)
comma := ,

# $(1) level, $(2) netlist written from the level's most recently stored layout. A later stage may be
# left over from an earlier run, so the age of the file decides, not the stage.
check_netlist = db=$$(ls -1t $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(1)/$(stage).odb) 2>/dev/null | head -1); \
	test -n "$$db" || { echo "$(1): no layout in $(BUILD)/$(1)"; exit 1; }; \
	echo "$(1): netlist of $$db"; \
	NETLIST_DB=$$db NETLIST_OUT=$(2) $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	  scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

equiv_libs = $(SYNTH_LIBS) $(foreach macro,$(MACROS_$(1)),$(KIT)/lib/NLDM/$(macro).lib)

# The checker refuses symbolic links in its paths and inputs in its own folder, so it runs in the
# real folder with its inputs one below. The reference and a copy of the netlist both lose the scan
# outputs, which the RTL ties low.
equiv-%:
	@rm -rf $(CHECK_OUT)/equiv/$*
	@mkdir -p $(CHECK_OUT)/equiv/$*/in
	@$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $(CHECK_OUT)/equiv/$*/in/layout.v,$(call check_netlist,$*,$(CHECK_OUT)/equiv/$*/in/layout.v))
	@$(PYTHON) scripts/drop_output.py $(CHECK_OUT)/equiv/$*/in/layout.v $(CHECK_OUT)/equiv/$*/in/net.v --port scan_out
	@echo "equiv-$*: reference from the RTL, log in $(CHECK_OUT)/equiv/$*/ref.log"
	@$(SYNTH) ref --top $* --threads $(CHECK_THREADS) --ignore-assertions $(addprefix --lib ,$(call equiv_libs,$*)) \
	  $(addprefix --blackbox ,$(EQUIV_BLACKBOXES_$*)) --remove-port scan_out \
	  --findings $(CHECK_OUT)/equiv/$*/in/ref.found -o $(CHECK_OUT)/equiv/$*/in/ref.v $(SOURCES_$*) \
	  > $(CHECK_OUT)/equiv/$*/ref.log 2>&1 || { tail -20 $(CHECK_OUT)/equiv/$*/ref.log; exit 1; }
	@cp -r $(BUILD)/$*/1_synth_hints $(CHECK_OUT)/equiv/$*/in/hints
	@sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(call equiv_libs,$*),'$(lib)'))|" \
	  -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	  tools/equiv/job.yaml > $(CHECK_OUT)/equiv/$*/job.yaml
	cd $$(realpath $(CHECK_OUT)/equiv/$*) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; echo "equiv-$*: exit $$status"; test $$status -eq 0
