# Tamworth-RFC lane partition: implementation
include = ["signoff/rfc_lane.limits.toml", "signoff/rfc_lane.budget.toml"]
design = "designs/rfc_lane.json"

[files]
synth = "build/rfc_lane/1_synth.v"
def = "build/rfc_lane/6_final.def"
gds = "build/rfc_lane/6_final.gds"

# SRAM macros
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rfc_lane.sdc"]
vars = { CONSTRAINTS_DIR = "constraints" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_lane_shift.sdc"]
vars = { CONSTRAINTS_DIR = "constraints" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched in the layout, so the RTL ties scan_out low"

[power]
workload = "test=workload"
# activity over the workload's measured window, after the pipeline has filled
from_ns = "window_start_ns"
to_ns = "window_end_ns"
