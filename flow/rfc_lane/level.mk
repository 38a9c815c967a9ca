# Lane partition: sources, constraints and macros

SOURCES_rfc_lane = rtl/common/rfc_pkg.sv \
  $(filter-out rtl/common/rfc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv))
SDC_FILES_rfc_lane = constraints/rfc_lane.sdc $(wildcard constraints/rfc_lane_ports.sdc) /opt/signoff/sdc.tcl
MACROS_rfc_lane = fakeram7_128x64 fakeregfile_128x64 fakeram_256x128 fakeram7_64x256

# The kit's memories have a LEF and no layout.
GDS_ALLOW_EMPTY_rfc_lane = fake.*
