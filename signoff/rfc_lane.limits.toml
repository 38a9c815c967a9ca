# Tamworth-RFC lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the IR analysis
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.0
fakeregfile_128x64 = 0.8
fakeram7_128x64 = 0.6

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# Scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline fixed at RTL freeze: 63% utilization at trial synthesis
[[goal]]
figure = "die_area_um2"
max = 29300
