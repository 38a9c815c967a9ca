# Tamworth-RFC top level: implementation
include = ["signoff/rfc_top.limits.toml", "signoff/rfc_top.bumps.toml"]
design = "designs/rfc_top.json"

# The top times eight lane views and 300,000 cells of bench logic, so its tools get three times as long.
patience = 3

[files]
synth = "build/rfc_top/1_synth.v"
def = "build/rfc_top/6_final.def"
gds = "build/rfc_top/6_final.gds"

# Ports that the specification's limits leave open: clock, resets, scan, and the shift mode
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axil_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axil_clk_out"
modes = ["func", "shift"]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "eg*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM macros inside the lanes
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

# hardened lane
[[macro]]
name = "rfc_lane"
lef = "build/rfc_lane/views/rfc_lane.lef"
gds = "build/rfc_lane/views/rfc_lane.gds"
lib = { slow = "build/rfc_lane/views/rfc_lane_ss.lib", typical = "build/rfc_lane/views/rfc_lane_tt.lib", fast = "build/rfc_lane/views/rfc_lane_ff.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/rfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched in the layout, so the RTL ties scan_out low"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted and released at any time, into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset pin, asserted and released at any time, into its two-flop synchronizer on axil_clk"

# scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 every scan flop and every lane takes its functional input (floorplan check), so scan_in carries nothing in this mode; shift mode times the chains at 5,000 ps"

[power]
workload = "test=workload"
# activity over the workload's measured window, after the pipeline has filled
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# AXI4-Lite address bits 1:0 select a byte within a 32-bit register, which the register file
# ignores (interface, Registers).
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register offsets are word aligned and address bits 1:0 are ignored, as the interface specifies"
