# Top level: sources, constraints and the hardened lane

# The lane is a black box here, so its RTL is read only for its ports.
SOURCES_rfc_top = rtl/common/rfc_pkg.sv \
  $(filter-out rtl/common/rfc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  rtl/lane/rfc_lane.sv \
  $(sort $(wildcard rtl/top/*.sv))
SDC_FILES_rfc_top = constraints/rfc_top.sdc /opt/signoff/sdc.tcl
MACROS_rfc_top =
MACRO_LEFS_rfc_top = $(BUILD)/rfc_lane/views/rfc_lane.lef
MACRO_LIBS_rfc_top = $(foreach corner,ss tt ff,$(BUILD)/rfc_lane/views/rfc_lane_$(corner).lib)
MACRO_GDS_rfc_top = $(BUILD)/rfc_lane/views/rfc_lane.gds
# Three more ECO rounds repair on the extraction of the round before: each rerouting can lengthen
# a few nets (run 09e), and the hold buffers of the third round pushed an ingress end to -6.3 ps
# of setup once routed (run 15a).
ECO_ROUNDS_rfc_top = 4
