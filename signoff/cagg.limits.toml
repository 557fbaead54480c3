# Lemvig-CAGG top level, with eight cagg_port partitions.
kind = "block"
kit = "asap7"
# Twice the planned size. The plan's 17,000 was corrected after the first
# synthesis to 88,000 cells: the eight 256-bit queues take about 36,000 and
# the merge about 19,000.
cells = 176000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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
name = "rx*_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Receive streams from the MAC cluster.
[[timing.port]]
name = "rx*_data"
modes = ["func"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx*_keep"
modes = ["func"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx*_valid"
modes = ["func"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx*_sop"
modes = ["func"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx*_eop"
modes = ["func"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx*_err"
modes = ["func"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

# AXI4 write channels to the PCIe bridge.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port and time inputs from the north edge.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "time_gray"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"

# Release throughput and loss at line rate, from the bench's workload run.
[[goal]]
figure = "bench_release_cycles_per_kiloframe"
max = 3000

[[goal]]
figure = "bench_line_rate_drops"
max = 0

# Outline: the row of eight partitions at 55% utilization with their
# channels, the queue band and the east column, at about 2:1
# (559.9 x 280.8 um), with 2% for rework of the top floorplan.
[[goal]]
figure = "die_area_um2"
max = 160000
