# Layout flow: stage rules for every level
#
#   make synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL grt-LEVEL route-LEVEL eco-LEVEL [eco2-LEVEL eco3-LEVEL eco4-LEVEL] final-LEVEL views-LEVEL
#   make images-LEVEL     pictures of the placed and routed level for doc/images
#
# A level has these files in flow/LEVEL/:
#   level.mk        make variables: SOURCES_LEVEL (RTL, package first), SDC_FILES_LEVEL (the SDC and
#                   every file that it reads), MACROS_LEVEL (kit macro names), and for hardened blocks
#                   MACRO_LEFS_LEVEL, MACRO_LIBS_LEVEL, MACRO_GDS_LEVEL; GDS_ALLOW_EMPTY_LEVEL names
#                   cells without layout
#   settings.tcl    Tcl variables in sections general, synthesis, floorplan, place, cts, grt, route,
#                   final, views; a stage reruns when its section or general changes
#   floorplan.tcl   outline, macros and pins, sourced by the floorplan stage
#   pdn.tcl         power grid, sourced by the floorplan stage before pdngen
# Settings the stages read beside the level's own: block_lefs, block_libs (a dict by corner)
# for hardened blocks, place_options, scan_chain_start (port, or port_net where a chain
# passes a block first) and scan_not_last (a pattern of flops no chain may end on).
#
# Hooks: flow/LEVEL/NAME.tcl, sourced at global scope where it exists:
#   post_floorplan     after taps and grid, before the scan swap
#   post_global_place  after the first global placement and scan stitching
#   post_place         after setup repair of the placement
#   pre_cts            with the macro clock pins off the clock net, before the tree
#   post_cts_tree      with the macros back on the tree, before the constraints are read again
#   post_cts           after hold repair behind the tree
#   pre_global_route, post_global_route, pre_detail_route, post_route, pre_eco, post_eco, pre_final
#   views              at the end of each corner's views session
#
# A stage is redone when the content of its inputs changes: build/LEVEL/N.hash holds the sum of
# its inputs from the last good run.

BUILD ?= build
FLOW_LEVELS ?= $(notdir $(patsubst %/level.mk,%,$(wildcard flow/*/level.mk)))

include $(wildcard flow/*/level.mk)

STAGE_CHECK = $(PYTHON) flow/stage_hash.py check
STAGE_DONE  = $(PYTHON) flow/stage_hash.py write
KIT         = $(FLOW_HOME)/platforms/asap7

# synthesis libraries at the slow corner
SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT)/lib/NLDM/asap7sc7p5t_$(group)))

# technology, cell, kit macro and hardened block LEFs of a level
level_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_$(1)),$(KIT)/lef/$(macro).lef) $(MACRO_LEFS_$(1))

# modes of a level's sign-off configuration and the constraint files that it reads for them
signoff_modes = $(shell $(PYTHON) flow/scripts/signoff_modes.py signoff/$(1).toml)
signoff_sdc_files = $(shell $(PYTHON) flow/scripts/signoff_modes.py --files signoff/$(1).toml)

hook_files = $(wildcard $(foreach hook,$(2),flow/$(1)/$(hook).tcl))
LATER_HOOKS = post_global_place post_place pre_cts post_cts_tree post_cts pre_global_route \
  post_global_route pre_detail_route post_route pre_eco post_eco pre_final views

# the level's floorplan scripts: all but its settings and the hooks of later stages
floorplan_files = $(filter-out flow/$(1)/settings.tcl $(foreach hook,$(LATER_HOOKS),flow/$(1)/$(hook).tcl), \
  $(sort $(wildcard flow/$(1)/*.tcl flow/$(1)/*.py)))

# $(1) level, $(2) stamp, $(3) stage, $(4) outputs, $(5) inputs
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@if $(STAGE_CHECK) $(BUILD)/$(1)/$(2).hash $(addprefix $(BUILD)/$(1)/,$(4)) -- \
	    flow/scripts/common.tcl $(PNR_HOOKS) flow/scripts/$(3).tcl flow/$(1)/settings.tcl@$(3) $(5); then \
	  echo "$(3)-$(1): inputs unchanged"; \
	else \
	  echo "$(3)-$(1): running, log in $(BUILD)/$(1)/logs/$(2)_$(3).log"; \
	  LEVEL=$(1) BUILD=$(BUILD) LEVEL_MACROS="$(MACROS_$(1))" ECO_ROUNDS="$(ECO_ROUNDS_$(1))" $(PNR_RUN) flow/scripts/$(3).tcl \
	    > $(BUILD)/$(1)/logs/$(2)_$(3).log 2>&1 \
	    && $(STAGE_DONE) $(BUILD)/$(1)/$(2).hash \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2)_$(3).log; exit 1; }; \
	fi
endef

# The final stage starts from the last ECO round: ECO_ROUNDS_LEVEL = 2, 3 or 4 in a level's make
# file adds rounds on the extraction of the round before.
eco_last = $(if $(filter 4,$(ECO_ROUNDS_$(1))),eco4,$(if $(filter 3,$(ECO_ROUNDS_$(1))),eco3,$(if $(filter 2,$(ECO_ROUNDS_$(1))),eco2,eco)))
eco_last_db = $(if $(filter 4,$(ECO_ROUNDS_$(1))),5_6_eco4,$(if $(filter 3,$(ECO_ROUNDS_$(1))),5_5_eco3,$(if $(filter 2,$(ECO_ROUNDS_$(1))),5_4_eco2,5_3_eco)))

# A later ECO round: $(1) level, $(2) round, $(3) stamp, $(4) target of the round before, $(5) its
# stage, $(6) this round's stage
define eco_round_rule
eco$(2)-$(1): $(4)-$(1)
	@if $$(STAGE_CHECK) $$(BUILD)/$(1)/$(5)_spef.hash $$(BUILD)/$(1)/$(5).spef -- flow/scripts/extract.tcl flow/scripts/via_resistance.tcl \
	    $$(BUILD)/$(1)/$(5).def $$(call level_lefs,$(1)); then \
	  echo "extract-$(1) $(5): inputs unchanged"; \
	else \
	  echo "extract-$(1) $(5): running, log in $$(BUILD)/$(1)/logs/$(5)_extract.log"; \
	  EXTRACT_LEFS="$$(call level_lefs,$(1))" EXTRACT_DEF=$$(BUILD)/$(1)/$(5).def \
	  EXTRACT_SPEF=$$(BUILD)/$(1)/$(5).spef $$(EXTRACT_RUN) flow/scripts/extract.tcl \
	    > $$(BUILD)/$(1)/logs/$(5)_extract.log 2>&1 \
	    && $$(STAGE_DONE) $$(BUILD)/$(1)/$(5)_spef.hash \
	    || { tail -20 $$(BUILD)/$(1)/logs/$(5)_extract.log; exit 1; }; \
	fi
	$$(call pnr_stage,$(1),$(3),eco$(2),$(6).odb,flow/scripts/eco.tcl flow/$(1)/settings.tcl@eco \
	  $$(call hook_files,$(1),post_eco) $$(BUILD)/$(1)/$(5).odb $$(BUILD)/$(1)/$(5).spef \
	  $$(SDC_FILES_$(1)) $$(MACRO_LIBS_$(1)))
endef

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) eco2-$(1) eco3-$(1) eco4-$(1) final-$(1) views-$(1) images-$(1)

synth-$(1):
	@mkdir -p $(BUILD)/$(1)/logs
	@if $(STAGE_CHECK) $(BUILD)/$(1)/1.hash $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.sdc -- \
	    $(SOURCES_$(1)) $(SDC_FILES_$(1)) $(SYNTH_SCRIPT) tools/tools.mk flow/$(1)/settings.tcl@synthesis \
	    $(SYNTH_LIBS) $(foreach macro,$(MACROS_$(1)),$(KIT)/lib/NLDM/$(macro).lib); then \
	  echo "synth-$(1): inputs unchanged"; \
	else \
	  echo "synth-$(1): running, log in $(BUILD)/$(1)/logs/1_synth.log"; \
	  LEVEL=$(1) BUILD=$(BUILD) SYNTH_OUT=$(BUILD)/$(1) SYNTH_SOURCES="$(SOURCES_$(1))" SYNTH_SDC=$(firstword $(SDC_FILES_$(1))) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	  SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) \
	  SYNTH_MACRO_LIBS="$(foreach macro,$(MACROS_$(1)),$(KIT)/lib/NLDM/$(macro).lib)" \
	  SYNTH_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	  SYNTH_WIRE_RC=$(KIT)/setRC.tcl \
	  $(call SYNTH_RUN,$(BUILD)/$(1)/logs/1_synth.record.json) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    && $(STAGE_DONE) $(BUILD)/$(1)/1.hash \
	    || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }; \
	fi

floorplan-$(1): synth-$(1)
	$(call pnr_stage,$(1),2,floorplan,2_floorplan.odb,flow/scripts/scan_swap.tcl \
	  $(call floorplan_files,$(1)) $(MACRO_LEFS_$(1)) \
	  $(BUILD)/$(1)/1_synth.v $(SDC_FILES_$(1)))

place-$(1): floorplan-$(1)
	$(call pnr_stage,$(1),3,place,3_place.odb,flow/scripts/scan_stitch.tcl \
	  $(call hook_files,$(1),post_global_place post_place) $(BUILD)/$(1)/2_floorplan.odb $(SDC_FILES_$(1)) \
	  $(MACRO_LIBS_$(1)))

cts-$(1): place-$(1)
	$(call pnr_stage,$(1),4,cts,4_cts.odb,$(call hook_files,$(1),pre_cts post_cts_tree post_cts) \
	  $(BUILD)/$(1)/3_place.odb $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)))

grt-$(1): cts-$(1)
	$(call pnr_stage,$(1),5_1,grt,5_1_grt.odb,$(call hook_files,$(1),pre_global_route post_global_route) \
	  $(BUILD)/$(1)/4_cts.odb $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)))

route-$(1): grt-$(1)
	$(call pnr_stage,$(1),5_2,route,5_2_route.odb,$(call hook_files,$(1),pre_detail_route post_route) \
	  $(BUILD)/$(1)/5_1_grt.odb $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)))

eco-$(1): route-$(1)
	@if $(STAGE_CHECK) $(BUILD)/$(1)/5_2_spef.hash $(BUILD)/$(1)/5_2_route.spef -- flow/scripts/extract.tcl flow/scripts/via_resistance.tcl \
	    $(BUILD)/$(1)/5_2_route.def $(call level_lefs,$(1)); then \
	  echo "extract-$(1): inputs unchanged"; \
	else \
	  echo "extract-$(1): running, log in $(BUILD)/$(1)/logs/5_2_extract.log"; \
	  EXTRACT_LEFS="$(call level_lefs,$(1))" EXTRACT_DEF=$(BUILD)/$(1)/5_2_route.def \
	  EXTRACT_SPEF=$(BUILD)/$(1)/5_2_route.spef $(EXTRACT_RUN) flow/scripts/extract.tcl \
	    > $(BUILD)/$(1)/logs/5_2_extract.log 2>&1 \
	    && $(STAGE_DONE) $(BUILD)/$(1)/5_2_spef.hash \
	    || { tail -20 $(BUILD)/$(1)/logs/5_2_extract.log; exit 1; }; \
	fi
	$(call pnr_stage,$(1),5_3,eco,5_3_eco.odb,$(call hook_files,$(1),pre_eco post_eco) \
	  $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_2_route.spef $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)))

$(call eco_round_rule,$(1),2,5_4,eco,5_3_eco,5_4_eco2)
$(call eco_round_rule,$(1),3,5_5,eco2,5_4_eco2,5_5_eco3)
$(call eco_round_rule,$(1),4,5_6,eco3,5_5_eco3,5_6_eco4)

final-$(1): $(call eco_last,$(1))-$(1)
	$(call pnr_stage,$(1),6,final,6_final.odb 6_final.def 6_final.v,$(call hook_files,$(1),pre_final) \
	  $(BUILD)/$(1)/$(call eco_last_db,$(1)).odb $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)))
	@if $(STAGE_CHECK) $(BUILD)/$(1)/6_spef.hash $(BUILD)/$(1)/6_final.spef -- flow/scripts/extract.tcl flow/scripts/via_resistance.tcl \
	    $(BUILD)/$(1)/6_final.def $(call level_lefs,$(1)); then \
	  echo "extract-$(1) 6_final: inputs unchanged"; \
	else \
	  echo "extract-$(1) 6_final: running, log in $(BUILD)/$(1)/logs/6_final_extract.log"; \
	  EXTRACT_LEFS="$(call level_lefs,$(1))" EXTRACT_DEF=$(BUILD)/$(1)/6_final.def \
	  EXTRACT_SPEF=$(BUILD)/$(1)/6_final.spef $(EXTRACT_RUN) flow/scripts/extract.tcl \
	    > $(BUILD)/$(1)/logs/6_final_extract.log 2>&1 \
	    && $(STAGE_DONE) $(BUILD)/$(1)/6_spef.hash \
	    || { tail -20 $(BUILD)/$(1)/logs/6_final_extract.log; exit 1; }; \
	fi
	$(call pnr_stage,$(1),6_report,final_report,6_final.sdc,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
	  $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)))
	@if $(STAGE_CHECK) $(BUILD)/$(1)/6_gds.hash $(BUILD)/$(1)/6_final.gds -- flow/scripts/gds_merge.py $(MACRO_GDS_$(1)) \
	    $(BUILD)/$(1)/6_final.def; then \
	  echo "gds-$(1): inputs unchanged"; \
	else \
	  $(GDS_RUN) flow/scripts/gds_merge.py -rd def_file=$(BUILD)/$(1)/6_final.def \
	    -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(foreach macro,$(MACROS_$(1)),$(KIT)/lef/$(macro).lef) $(MACRO_LEFS_$(1))" \
	    -rd gds="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(MACRO_GDS_$(1))" \
	    -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY_$(1))' \
	    -rd blocks='$(notdir $(basename $(MACRO_LEFS_$(1))))' \
	    -rd out_file=$(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	    && $(STAGE_DONE) $(BUILD)/$(1)/6_gds.hash \
	    || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }; \
	fi

views-$(1): final-$(1)
	@mkdir -p $(BUILD)/$(1)/views
	@for corner in slow typical fast; do \
	  case $$$$corner in \
	    slow) outputs="$(BUILD)/$(1)/views/$(1)_ss.lib" ;; \
	    typical) outputs="$(addprefix $(BUILD)/$(1)/views/$(1),_tt.lib .lef .v _nom.spef)" ;; \
	    fast) outputs="$(BUILD)/$(1)/views/$(1)_ff.lib" ;; \
	  esac; \
	  if $(STAGE_CHECK) $(BUILD)/$(1)/7_$$$${corner}.hash $$$$outputs -- flow/scripts/common.tcl $(PNR_HOOKS) \
	      flow/scripts/views.tcl flow/$(1)/settings.tcl@views $(call hook_files,$(1),views) \
	      $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(SDC_FILES_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)); then \
	    echo "views-$(1) $$$$corner: inputs unchanged"; \
	  else \
	    echo "views-$(1) $$$$corner: running"; \
	    LEVEL=$(1) BUILD=$(BUILD) LEVEL_MACROS="$(MACROS_$(1))" VIEW_CORNER=$$$$corner $(PNR_RUN) flow/scripts/views.tcl \
	      > $(BUILD)/$(1)/logs/7_views_$$$$corner.log 2>&1 \
	      && $(STAGE_DONE) $(BUILD)/$(1)/7_$$$${corner}.hash \
	      || { tail -20 $(BUILD)/$(1)/logs/7_views_$$$$corner.log; exit 1; }; \
	  fi; \
	done
	@for mode in $(call signoff_modes,$(1)); do \
	  if $(STAGE_CHECK) $(BUILD)/$(1)/7_sdc_$$$${mode}.hash $(BUILD)/$(1)/views/$(1)_$$$${mode}.sdc -- flow/scripts/common.tcl \
	      $(PNR_HOOKS) flow/scripts/views_sdc.tcl flow/scripts/signoff_modes.py flow/$(1)/settings.tcl@views \
	      signoff/$(1).toml $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(SDC_FILES_$(1)) \
	      $(call signoff_sdc_files,$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)); then \
	    echo "views-$(1) $$$$mode constraints: inputs unchanged"; \
	  else \
	    echo "views-$(1) $$$$mode constraints: running"; \
	    LEVEL=$(1) BUILD=$(BUILD) LEVEL_MACROS="$(MACROS_$(1))" VIEW_MODE=$$$$mode \
	      VIEW_CONFIG="$$$$($(PYTHON) flow/scripts/signoff_modes.py signoff/$(1).toml $$$$mode)" \
	      $(PNR_RUN) flow/scripts/views_sdc.tcl > $(BUILD)/$(1)/logs/7_views_sdc_$$$$mode.log 2>&1 \
	      && $(STAGE_DONE) $(BUILD)/$(1)/7_sdc_$$$${mode}.hash \
	      || { tail -20 $(BUILD)/$(1)/logs/7_views_sdc_$$$$mode.log; exit 1; }; \
	  fi; \
	done
	@if $(STAGE_CHECK) $(BUILD)/$(1)/7_gds.hash $(BUILD)/$(1)/views/$(1).gds -- $(BUILD)/$(1)/6_final.gds; then \
	  echo "views-$(1) gds: inputs unchanged"; \
	else \
	  echo "views-$(1) gds: copied"; \
	  cp $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/views/$(1).gds && $(STAGE_DONE) $(BUILD)/$(1)/7_gds.hash; \
	fi

images-$(1):
	@mkdir -p $(BUILD)/$(1)/images
	LEVEL=$(1) BUILD=$(BUILD) LEVEL_MACROS="$(MACROS_$(1))" PICTURE_DEF=$(BUILD)/$(1)/3_place.def PICTURE_ROUTED=0 \
	  PICTURE_OUT=$(BUILD)/$(1)/images/$(1)_place.png $(PICTURE_RUN) flow/scripts/picture.tcl \
	  > $(BUILD)/$(1)/logs/images_place.log 2>&1
	if [ -f $(BUILD)/$(1)/6_final.def ]; then \
	  LEVEL=$(1) BUILD=$(BUILD) LEVEL_MACROS="$(MACROS_$(1))" PICTURE_DEF=$(BUILD)/$(1)/6_final.def PICTURE_ROUTED=1 \
	    PICTURE_OUT=$(BUILD)/$(1)/images/$(1)_route.png $(PICTURE_RUN) flow/scripts/picture.tcl \
	    > $(BUILD)/$(1)/logs/images_route.log 2>&1; \
	fi
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
