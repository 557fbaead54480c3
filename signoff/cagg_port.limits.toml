# Port partition of Lemvig-CAGG, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Scan shift runs every clock pin on one 100 MHz clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.853334
uncertainty_ns = [0.010, 0.0256]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

# Outline at 55% utilization (45.36 x 162 um).
[[goal]]
figure = "die_area_um2"
max = 7350
