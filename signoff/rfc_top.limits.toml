# Tamworth-RFC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.360
uncertainty_ns = [0.008, 0.020]

# AXI4-Lite clock as forwarded on its output port
[[timing.clock]]
name = "axil_clk_out"
modes = ["func"]
period_ns = 1.360
uncertainty_ns = [0.008, 0.020]

# Scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Ingress, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Egress, south edge
[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite, west edge, timed from the forwarded clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# Sustained throughput from the workload run
[[goal]]
figure = "bench_ingress_efficiency"
min = 0.998

# Outline fixed at RTL freeze: eight lanes, bands and channels around the notch
[[goal]]
figure = "die_area_um2"
max = 508200
