kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9765625          # 1.024 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_cycles_per_packet"
max = 12.0

# Outline frozen with the RTL: 170.262 x 114.21 um, cells and macros at 54% of the core
# at the first synthesis with CHANNELS = 24.
[[goal]]
figure = "die_area_um2"
min = 19445.0
max = 19446.0
