kind = "block"
kit = "asap7"
cells = 21200                  # twice the planned 10,600 of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9765625          # 1.024 GHz, 100 times the master clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.953125           # 512 MHz, divided and synchronous
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ing0_*", "ing1_*"]
modes = ["func"]
input_ns = [0.0, 0.390]        # adjacent front end
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]       # modulator bank

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.070]        # distant fabric, against aclk
output_ns = [0.0, 1.070]

[[timing.port]]
name = ["mclk_sync"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[goal]]
figure = "bench_cycles_per_packet"
max = 12.0
