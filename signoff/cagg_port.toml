include = "signoff/cagg_port.limits.toml"
design = "designs/cagg_port.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The partition is simulated inside the top's testbench, whose RAMs need
# their models too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cagg_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cagg_port.shift.sdc"]

# Scan chains: 30% of the shift period each way
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.050, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.340]
load_ff = 10

# Partition budgets, taken from the top's receive stage and queue registers
[[timing.port]]
name = "rx_*"
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "q_ready"
input_ns = [0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "q_*"
output_ns = [0.0, 0.340]
load_ff = 10

[[timing.port]]
name = "port_*"
output_ns = [0.0, 0.340]
load_ff = 10

# Ports bounded by set_max_delay across clocks: driver and load only
[[timing.port]]
name = "cfg_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[files]
synth = "build/flow/cagg_port/results/asap7/cagg_port/base/1_2_yosys.v"
odb = "build/flow/cagg_port/results/asap7/cagg_port/eco/6_final.odb"
gds = "build/flow/cagg_port/results/asap7/cagg_port/eco/6_final.gds"

# Scan flops, chains and lock-up latches are put in after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after synthesis"

# Lock-up latches where a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch holds the shifted bit for half a cycle between the core_clk and rx_clk trees"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
to = ["u_time_sync.u_time_sync.stage1_q"]
reason = "Gray count from the top's ts_clk register, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
to = ["u_regs.u_request_sync.stage1_q"]
reason = "request toggle of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.heartbeat", "u_clear_reset.done_q", "u_clear_reset.sync_q", "u_fifo_read.commit_ack", "u_fifo_read.read_gray", "u_fifo_write.commit_request", "u_rx_reset.done_q", "u_rx_reset.sync_q"]
reason = "heartbeat and commit toggles, reset status flags and the Gray read pointer between rx_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
reason = "asserted asynchronously, released through cagg_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held by the top until the acknowledge, read only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.commit_pointer"]
to = ["u_fifo_read.commit_q"]
reason = "held while its request toggle crosses, loaded only after the synchronized toggle"

# Static drop inside the partition
# The top's M6 straps (4.32 um pitch, placed at y = 6.48 um) cross every M5
# supply strap of the partition, so each crossing of a strap with the top's
# strap of the same net is a feed point. The drop above them belongs to the
# top's budget.
[power]
macro_mw.fakeregfile_128x64 = 1.5
sources.VDD = [
  ["M5", 2.352, 1.464], ["M5", 2.352, 5.784], ["M5", 2.352, 10.104], ["M5", 2.352, 14.424], ["M5", 2.352, 18.744], ["M5", 2.352, 23.064], ["M5", 2.352, 27.384], ["M5", 2.352, 31.704], ["M5", 2.352, 36.024], ["M5", 2.352, 40.344], ["M5", 2.352, 44.664], ["M5", 2.352, 48.984], ["M5", 2.352, 53.304], ["M5", 2.352, 57.624], ["M5", 2.352, 61.944], ["M5", 2.352, 66.264], ["M5", 2.352, 70.584], ["M5", 2.352, 74.904], ["M5", 2.352, 79.224], ["M5", 2.352, 83.544], ["M5", 2.352, 87.864], ["M5", 2.352, 92.184], ["M5", 2.352, 96.504], ["M5", 2.352, 100.824], ["M5", 2.352, 105.144], ["M5", 2.352, 109.464], ["M5", 2.352, 113.784], ["M5", 2.352, 118.104], ["M5", 2.352, 122.424], ["M5", 2.352, 126.744], ["M5", 2.352, 131.064], ["M5", 2.352, 135.384], ["M5", 2.352, 139.704], ["M5", 2.352, 144.024], ["M5", 2.352, 148.344], ["M5", 2.352, 152.664], ["M5", 2.352, 156.984], ["M5", 2.352, 161.304],
  ["M5", 4.512, 1.464], ["M5", 4.512, 5.784], ["M5", 4.512, 10.104], ["M5", 4.512, 14.424], ["M5", 4.512, 18.744], ["M5", 4.512, 23.064], ["M5", 4.512, 27.384], ["M5", 4.512, 31.704], ["M5", 4.512, 36.024], ["M5", 4.512, 40.344], ["M5", 4.512, 44.664], ["M5", 4.512, 48.984], ["M5", 4.512, 53.304], ["M5", 4.512, 57.624], ["M5", 4.512, 61.944], ["M5", 4.512, 66.264], ["M5", 4.512, 70.584], ["M5", 4.512, 74.904], ["M5", 4.512, 79.224], ["M5", 4.512, 83.544], ["M5", 4.512, 87.864], ["M5", 4.512, 92.184], ["M5", 4.512, 96.504], ["M5", 4.512, 100.824], ["M5", 4.512, 105.144], ["M5", 4.512, 109.464], ["M5", 4.512, 113.784], ["M5", 4.512, 118.104], ["M5", 4.512, 122.424], ["M5", 4.512, 126.744], ["M5", 4.512, 131.064], ["M5", 4.512, 135.384], ["M5", 4.512, 139.704], ["M5", 4.512, 144.024], ["M5", 4.512, 148.344], ["M5", 4.512, 152.664], ["M5", 4.512, 156.984], ["M5", 4.512, 161.304],
  ["M5", 6.672, 1.464], ["M5", 6.672, 5.784], ["M5", 6.672, 10.104], ["M5", 6.672, 14.424], ["M5", 6.672, 18.744], ["M5", 6.672, 23.064], ["M5", 6.672, 27.384], ["M5", 6.672, 31.704], ["M5", 6.672, 36.024], ["M5", 6.672, 40.344], ["M5", 6.672, 44.664], ["M5", 6.672, 48.984], ["M5", 6.672, 53.304], ["M5", 6.672, 57.624], ["M5", 6.672, 61.944], ["M5", 6.672, 66.264], ["M5", 6.672, 70.584], ["M5", 6.672, 74.904], ["M5", 6.672, 79.224], ["M5", 6.672, 83.544], ["M5", 6.672, 87.864], ["M5", 6.672, 92.184], ["M5", 6.672, 96.504], ["M5", 6.672, 100.824], ["M5", 6.672, 105.144], ["M5", 6.672, 109.464], ["M5", 6.672, 113.784], ["M5", 6.672, 118.104], ["M5", 6.672, 122.424], ["M5", 6.672, 126.744], ["M5", 6.672, 131.064], ["M5", 6.672, 135.384], ["M5", 6.672, 139.704], ["M5", 6.672, 144.024], ["M5", 6.672, 148.344], ["M5", 6.672, 152.664], ["M5", 6.672, 156.984], ["M5", 6.672, 161.304],
  ["M5", 8.832, 1.464], ["M5", 8.832, 5.784], ["M5", 8.832, 10.104], ["M5", 8.832, 14.424], ["M5", 8.832, 18.744], ["M5", 8.832, 23.064], ["M5", 8.832, 27.384], ["M5", 8.832, 31.704], ["M5", 8.832, 36.024], ["M5", 8.832, 40.344], ["M5", 8.832, 44.664], ["M5", 8.832, 48.984], ["M5", 8.832, 53.304], ["M5", 8.832, 57.624], ["M5", 8.832, 61.944], ["M5", 8.832, 66.264], ["M5", 8.832, 70.584], ["M5", 8.832, 74.904], ["M5", 8.832, 79.224], ["M5", 8.832, 83.544], ["M5", 8.832, 87.864], ["M5", 8.832, 92.184], ["M5", 8.832, 96.504], ["M5", 8.832, 100.824], ["M5", 8.832, 105.144], ["M5", 8.832, 109.464], ["M5", 8.832, 113.784], ["M5", 8.832, 118.104], ["M5", 8.832, 122.424], ["M5", 8.832, 126.744], ["M5", 8.832, 131.064], ["M5", 8.832, 135.384], ["M5", 8.832, 139.704], ["M5", 8.832, 144.024], ["M5", 8.832, 148.344], ["M5", 8.832, 152.664], ["M5", 8.832, 156.984], ["M5", 8.832, 161.304],
  ["M5", 10.992, 1.464], ["M5", 10.992, 5.784], ["M5", 10.992, 10.104], ["M5", 10.992, 14.424], ["M5", 10.992, 18.744], ["M5", 10.992, 23.064], ["M5", 10.992, 27.384], ["M5", 10.992, 31.704], ["M5", 10.992, 36.024], ["M5", 10.992, 40.344], ["M5", 10.992, 44.664], ["M5", 10.992, 48.984], ["M5", 10.992, 53.304], ["M5", 10.992, 57.624], ["M5", 10.992, 61.944], ["M5", 10.992, 66.264], ["M5", 10.992, 70.584], ["M5", 10.992, 74.904], ["M5", 10.992, 79.224], ["M5", 10.992, 83.544], ["M5", 10.992, 87.864], ["M5", 10.992, 92.184], ["M5", 10.992, 96.504], ["M5", 10.992, 100.824], ["M5", 10.992, 105.144], ["M5", 10.992, 109.464], ["M5", 10.992, 113.784], ["M5", 10.992, 118.104], ["M5", 10.992, 122.424], ["M5", 10.992, 126.744], ["M5", 10.992, 131.064], ["M5", 10.992, 135.384], ["M5", 10.992, 139.704], ["M5", 10.992, 144.024], ["M5", 10.992, 148.344], ["M5", 10.992, 152.664], ["M5", 10.992, 156.984], ["M5", 10.992, 161.304],
  ["M5", 13.152, 1.464], ["M5", 13.152, 5.784], ["M5", 13.152, 10.104], ["M5", 13.152, 14.424], ["M5", 13.152, 18.744], ["M5", 13.152, 23.064], ["M5", 13.152, 27.384], ["M5", 13.152, 31.704], ["M5", 13.152, 36.024], ["M5", 13.152, 40.344], ["M5", 13.152, 44.664], ["M5", 13.152, 48.984], ["M5", 13.152, 53.304], ["M5", 13.152, 57.624], ["M5", 13.152, 61.944], ["M5", 13.152, 66.264], ["M5", 13.152, 70.584], ["M5", 13.152, 74.904], ["M5", 13.152, 79.224], ["M5", 13.152, 83.544], ["M5", 13.152, 87.864], ["M5", 13.152, 92.184], ["M5", 13.152, 96.504], ["M5", 13.152, 100.824], ["M5", 13.152, 105.144], ["M5", 13.152, 109.464], ["M5", 13.152, 113.784], ["M5", 13.152, 118.104], ["M5", 13.152, 122.424], ["M5", 13.152, 126.744], ["M5", 13.152, 131.064], ["M5", 13.152, 135.384], ["M5", 13.152, 139.704], ["M5", 13.152, 144.024], ["M5", 13.152, 148.344], ["M5", 13.152, 152.664], ["M5", 13.152, 156.984], ["M5", 13.152, 161.304],
  ["M5", 15.312, 1.464], ["M5", 15.312, 5.784], ["M5", 15.312, 10.104], ["M5", 15.312, 14.424], ["M5", 15.312, 18.744], ["M5", 15.312, 23.064], ["M5", 15.312, 27.384], ["M5", 15.312, 31.704], ["M5", 15.312, 36.024], ["M5", 15.312, 40.344], ["M5", 15.312, 44.664], ["M5", 15.312, 48.984], ["M5", 15.312, 53.304], ["M5", 15.312, 57.624], ["M5", 15.312, 61.944], ["M5", 15.312, 66.264], ["M5", 15.312, 70.584], ["M5", 15.312, 74.904], ["M5", 15.312, 79.224], ["M5", 15.312, 83.544], ["M5", 15.312, 87.864], ["M5", 15.312, 92.184], ["M5", 15.312, 96.504], ["M5", 15.312, 100.824], ["M5", 15.312, 105.144], ["M5", 15.312, 109.464], ["M5", 15.312, 113.784], ["M5", 15.312, 118.104], ["M5", 15.312, 122.424], ["M5", 15.312, 126.744], ["M5", 15.312, 131.064], ["M5", 15.312, 135.384], ["M5", 15.312, 139.704], ["M5", 15.312, 144.024], ["M5", 15.312, 148.344], ["M5", 15.312, 152.664], ["M5", 15.312, 156.984], ["M5", 15.312, 161.304],
  ["M5", 17.472, 1.464], ["M5", 17.472, 5.784], ["M5", 17.472, 10.104], ["M5", 17.472, 14.424], ["M5", 17.472, 18.744], ["M5", 17.472, 23.064], ["M5", 17.472, 27.384], ["M5", 17.472, 31.704], ["M5", 17.472, 36.024], ["M5", 17.472, 40.344], ["M5", 17.472, 44.664], ["M5", 17.472, 48.984], ["M5", 17.472, 53.304], ["M5", 17.472, 57.624], ["M5", 17.472, 61.944], ["M5", 17.472, 66.264], ["M5", 17.472, 70.584], ["M5", 17.472, 74.904], ["M5", 17.472, 79.224], ["M5", 17.472, 83.544], ["M5", 17.472, 87.864], ["M5", 17.472, 92.184], ["M5", 17.472, 96.504], ["M5", 17.472, 100.824], ["M5", 17.472, 105.144], ["M5", 17.472, 109.464], ["M5", 17.472, 113.784], ["M5", 17.472, 118.104], ["M5", 17.472, 122.424], ["M5", 17.472, 126.744], ["M5", 17.472, 131.064], ["M5", 17.472, 135.384], ["M5", 17.472, 139.704], ["M5", 17.472, 144.024], ["M5", 17.472, 148.344], ["M5", 17.472, 152.664], ["M5", 17.472, 156.984], ["M5", 17.472, 161.304],
  ["M5", 19.632, 1.464], ["M5", 19.632, 5.784], ["M5", 19.632, 10.104], ["M5", 19.632, 14.424], ["M5", 19.632, 18.744], ["M5", 19.632, 23.064], ["M5", 19.632, 27.384], ["M5", 19.632, 31.704], ["M5", 19.632, 36.024], ["M5", 19.632, 40.344], ["M5", 19.632, 44.664], ["M5", 19.632, 48.984], ["M5", 19.632, 53.304], ["M5", 19.632, 57.624], ["M5", 19.632, 61.944], ["M5", 19.632, 66.264], ["M5", 19.632, 70.584], ["M5", 19.632, 74.904], ["M5", 19.632, 79.224], ["M5", 19.632, 83.544], ["M5", 19.632, 87.864], ["M5", 19.632, 92.184], ["M5", 19.632, 96.504], ["M5", 19.632, 100.824], ["M5", 19.632, 105.144], ["M5", 19.632, 109.464], ["M5", 19.632, 113.784], ["M5", 19.632, 118.104], ["M5", 19.632, 122.424], ["M5", 19.632, 126.744], ["M5", 19.632, 131.064], ["M5", 19.632, 135.384], ["M5", 19.632, 139.704], ["M5", 19.632, 144.024], ["M5", 19.632, 148.344], ["M5", 19.632, 152.664], ["M5", 19.632, 156.984], ["M5", 19.632, 161.304],
  ["M5", 21.792, 1.464], ["M5", 21.792, 5.784], ["M5", 21.792, 10.104], ["M5", 21.792, 14.424], ["M5", 21.792, 18.744], ["M5", 21.792, 23.064], ["M5", 21.792, 27.384], ["M5", 21.792, 31.704], ["M5", 21.792, 36.024], ["M5", 21.792, 40.344], ["M5", 21.792, 44.664], ["M5", 21.792, 48.984], ["M5", 21.792, 53.304], ["M5", 21.792, 57.624], ["M5", 21.792, 61.944], ["M5", 21.792, 66.264], ["M5", 21.792, 70.584], ["M5", 21.792, 74.904], ["M5", 21.792, 79.224], ["M5", 21.792, 83.544], ["M5", 21.792, 87.864], ["M5", 21.792, 92.184], ["M5", 21.792, 96.504], ["M5", 21.792, 100.824], ["M5", 21.792, 105.144], ["M5", 21.792, 109.464], ["M5", 21.792, 113.784], ["M5", 21.792, 118.104], ["M5", 21.792, 122.424], ["M5", 21.792, 126.744], ["M5", 21.792, 131.064], ["M5", 21.792, 135.384], ["M5", 21.792, 139.704], ["M5", 21.792, 144.024], ["M5", 21.792, 148.344], ["M5", 21.792, 152.664], ["M5", 21.792, 156.984], ["M5", 21.792, 161.304],
  ["M5", 23.952, 1.464], ["M5", 23.952, 5.784], ["M5", 23.952, 10.104], ["M5", 23.952, 14.424], ["M5", 23.952, 18.744], ["M5", 23.952, 23.064], ["M5", 23.952, 27.384], ["M5", 23.952, 31.704], ["M5", 23.952, 36.024], ["M5", 23.952, 40.344], ["M5", 23.952, 44.664], ["M5", 23.952, 48.984], ["M5", 23.952, 53.304], ["M5", 23.952, 57.624], ["M5", 23.952, 61.944], ["M5", 23.952, 66.264], ["M5", 23.952, 70.584], ["M5", 23.952, 74.904], ["M5", 23.952, 79.224], ["M5", 23.952, 83.544], ["M5", 23.952, 87.864], ["M5", 23.952, 92.184], ["M5", 23.952, 96.504], ["M5", 23.952, 100.824], ["M5", 23.952, 105.144], ["M5", 23.952, 109.464], ["M5", 23.952, 113.784], ["M5", 23.952, 118.104], ["M5", 23.952, 122.424], ["M5", 23.952, 126.744], ["M5", 23.952, 131.064], ["M5", 23.952, 135.384], ["M5", 23.952, 139.704], ["M5", 23.952, 144.024], ["M5", 23.952, 148.344], ["M5", 23.952, 152.664], ["M5", 23.952, 156.984], ["M5", 23.952, 161.304],
  ["M5", 26.112, 1.464], ["M5", 26.112, 5.784], ["M5", 26.112, 10.104], ["M5", 26.112, 14.424], ["M5", 26.112, 18.744], ["M5", 26.112, 23.064], ["M5", 26.112, 27.384], ["M5", 26.112, 31.704], ["M5", 26.112, 36.024], ["M5", 26.112, 40.344], ["M5", 26.112, 44.664], ["M5", 26.112, 48.984], ["M5", 26.112, 53.304], ["M5", 26.112, 57.624], ["M5", 26.112, 61.944], ["M5", 26.112, 66.264], ["M5", 26.112, 70.584], ["M5", 26.112, 74.904], ["M5", 26.112, 79.224], ["M5", 26.112, 83.544], ["M5", 26.112, 87.864], ["M5", 26.112, 92.184], ["M5", 26.112, 96.504], ["M5", 26.112, 100.824], ["M5", 26.112, 105.144], ["M5", 26.112, 109.464], ["M5", 26.112, 113.784], ["M5", 26.112, 118.104], ["M5", 26.112, 122.424], ["M5", 26.112, 126.744], ["M5", 26.112, 131.064], ["M5", 26.112, 135.384], ["M5", 26.112, 139.704], ["M5", 26.112, 144.024], ["M5", 26.112, 148.344], ["M5", 26.112, 152.664], ["M5", 26.112, 156.984], ["M5", 26.112, 161.304],
  ["M5", 28.272, 1.464], ["M5", 28.272, 5.784], ["M5", 28.272, 10.104], ["M5", 28.272, 14.424], ["M5", 28.272, 18.744], ["M5", 28.272, 23.064], ["M5", 28.272, 27.384], ["M5", 28.272, 31.704], ["M5", 28.272, 36.024], ["M5", 28.272, 40.344], ["M5", 28.272, 44.664], ["M5", 28.272, 48.984], ["M5", 28.272, 53.304], ["M5", 28.272, 57.624], ["M5", 28.272, 61.944], ["M5", 28.272, 66.264], ["M5", 28.272, 70.584], ["M5", 28.272, 74.904], ["M5", 28.272, 79.224], ["M5", 28.272, 83.544], ["M5", 28.272, 87.864], ["M5", 28.272, 92.184], ["M5", 28.272, 96.504], ["M5", 28.272, 100.824], ["M5", 28.272, 105.144], ["M5", 28.272, 109.464], ["M5", 28.272, 113.784], ["M5", 28.272, 118.104], ["M5", 28.272, 122.424], ["M5", 28.272, 126.744], ["M5", 28.272, 131.064], ["M5", 28.272, 135.384], ["M5", 28.272, 139.704], ["M5", 28.272, 144.024], ["M5", 28.272, 148.344], ["M5", 28.272, 152.664], ["M5", 28.272, 156.984], ["M5", 28.272, 161.304],
  ["M5", 30.432, 1.464], ["M5", 30.432, 5.784], ["M5", 30.432, 10.104], ["M5", 30.432, 14.424], ["M5", 30.432, 18.744], ["M5", 30.432, 23.064], ["M5", 30.432, 27.384], ["M5", 30.432, 31.704], ["M5", 30.432, 36.024], ["M5", 30.432, 40.344], ["M5", 30.432, 44.664], ["M5", 30.432, 48.984], ["M5", 30.432, 53.304], ["M5", 30.432, 57.624], ["M5", 30.432, 61.944], ["M5", 30.432, 66.264], ["M5", 30.432, 70.584], ["M5", 30.432, 74.904], ["M5", 30.432, 79.224], ["M5", 30.432, 83.544], ["M5", 30.432, 87.864], ["M5", 30.432, 92.184], ["M5", 30.432, 96.504], ["M5", 30.432, 100.824], ["M5", 30.432, 105.144], ["M5", 30.432, 109.464], ["M5", 30.432, 113.784], ["M5", 30.432, 118.104], ["M5", 30.432, 122.424], ["M5", 30.432, 126.744], ["M5", 30.432, 131.064], ["M5", 30.432, 135.384], ["M5", 30.432, 139.704], ["M5", 30.432, 144.024], ["M5", 30.432, 148.344], ["M5", 30.432, 152.664], ["M5", 30.432, 156.984], ["M5", 30.432, 161.304],
  ["M5", 32.592, 1.464], ["M5", 32.592, 5.784], ["M5", 32.592, 10.104], ["M5", 32.592, 14.424], ["M5", 32.592, 18.744], ["M5", 32.592, 23.064], ["M5", 32.592, 27.384], ["M5", 32.592, 31.704], ["M5", 32.592, 36.024], ["M5", 32.592, 40.344], ["M5", 32.592, 44.664], ["M5", 32.592, 48.984], ["M5", 32.592, 53.304], ["M5", 32.592, 57.624], ["M5", 32.592, 61.944], ["M5", 32.592, 66.264], ["M5", 32.592, 70.584], ["M5", 32.592, 74.904], ["M5", 32.592, 79.224], ["M5", 32.592, 83.544], ["M5", 32.592, 87.864], ["M5", 32.592, 92.184], ["M5", 32.592, 96.504], ["M5", 32.592, 100.824], ["M5", 32.592, 105.144], ["M5", 32.592, 109.464], ["M5", 32.592, 113.784], ["M5", 32.592, 118.104], ["M5", 32.592, 122.424], ["M5", 32.592, 126.744], ["M5", 32.592, 131.064], ["M5", 32.592, 135.384], ["M5", 32.592, 139.704], ["M5", 32.592, 144.024], ["M5", 32.592, 148.344], ["M5", 32.592, 152.664], ["M5", 32.592, 156.984], ["M5", 32.592, 161.304],
  ["M5", 34.752, 1.464], ["M5", 34.752, 5.784], ["M5", 34.752, 10.104], ["M5", 34.752, 14.424], ["M5", 34.752, 18.744], ["M5", 34.752, 23.064], ["M5", 34.752, 27.384], ["M5", 34.752, 31.704], ["M5", 34.752, 36.024], ["M5", 34.752, 40.344], ["M5", 34.752, 44.664], ["M5", 34.752, 48.984], ["M5", 34.752, 53.304], ["M5", 34.752, 57.624], ["M5", 34.752, 61.944], ["M5", 34.752, 66.264], ["M5", 34.752, 70.584], ["M5", 34.752, 74.904], ["M5", 34.752, 79.224], ["M5", 34.752, 83.544], ["M5", 34.752, 87.864], ["M5", 34.752, 92.184], ["M5", 34.752, 96.504], ["M5", 34.752, 100.824], ["M5", 34.752, 105.144], ["M5", 34.752, 109.464], ["M5", 34.752, 113.784], ["M5", 34.752, 118.104], ["M5", 34.752, 122.424], ["M5", 34.752, 126.744], ["M5", 34.752, 131.064], ["M5", 34.752, 135.384], ["M5", 34.752, 139.704], ["M5", 34.752, 144.024], ["M5", 34.752, 148.344], ["M5", 34.752, 152.664], ["M5", 34.752, 156.984], ["M5", 34.752, 161.304],
  ["M5", 36.912, 1.464], ["M5", 36.912, 5.784], ["M5", 36.912, 10.104], ["M5", 36.912, 14.424], ["M5", 36.912, 18.744], ["M5", 36.912, 23.064], ["M5", 36.912, 27.384], ["M5", 36.912, 31.704], ["M5", 36.912, 36.024], ["M5", 36.912, 40.344], ["M5", 36.912, 44.664], ["M5", 36.912, 48.984], ["M5", 36.912, 53.304], ["M5", 36.912, 57.624], ["M5", 36.912, 61.944], ["M5", 36.912, 66.264], ["M5", 36.912, 70.584], ["M5", 36.912, 74.904], ["M5", 36.912, 79.224], ["M5", 36.912, 83.544], ["M5", 36.912, 87.864], ["M5", 36.912, 92.184], ["M5", 36.912, 96.504], ["M5", 36.912, 100.824], ["M5", 36.912, 105.144], ["M5", 36.912, 109.464], ["M5", 36.912, 113.784], ["M5", 36.912, 118.104], ["M5", 36.912, 122.424], ["M5", 36.912, 126.744], ["M5", 36.912, 131.064], ["M5", 36.912, 135.384], ["M5", 36.912, 139.704], ["M5", 36.912, 144.024], ["M5", 36.912, 148.344], ["M5", 36.912, 152.664], ["M5", 36.912, 156.984], ["M5", 36.912, 161.304],
  ["M5", 39.072, 1.464], ["M5", 39.072, 5.784], ["M5", 39.072, 10.104], ["M5", 39.072, 14.424], ["M5", 39.072, 18.744], ["M5", 39.072, 23.064], ["M5", 39.072, 27.384], ["M5", 39.072, 31.704], ["M5", 39.072, 36.024], ["M5", 39.072, 40.344], ["M5", 39.072, 44.664], ["M5", 39.072, 48.984], ["M5", 39.072, 53.304], ["M5", 39.072, 57.624], ["M5", 39.072, 61.944], ["M5", 39.072, 66.264], ["M5", 39.072, 70.584], ["M5", 39.072, 74.904], ["M5", 39.072, 79.224], ["M5", 39.072, 83.544], ["M5", 39.072, 87.864], ["M5", 39.072, 92.184], ["M5", 39.072, 96.504], ["M5", 39.072, 100.824], ["M5", 39.072, 105.144], ["M5", 39.072, 109.464], ["M5", 39.072, 113.784], ["M5", 39.072, 118.104], ["M5", 39.072, 122.424], ["M5", 39.072, 126.744], ["M5", 39.072, 131.064], ["M5", 39.072, 135.384], ["M5", 39.072, 139.704], ["M5", 39.072, 144.024], ["M5", 39.072, 148.344], ["M5", 39.072, 152.664], ["M5", 39.072, 156.984], ["M5", 39.072, 161.304],
  ["M5", 41.232, 1.464], ["M5", 41.232, 5.784], ["M5", 41.232, 10.104], ["M5", 41.232, 14.424], ["M5", 41.232, 18.744], ["M5", 41.232, 23.064], ["M5", 41.232, 27.384], ["M5", 41.232, 31.704], ["M5", 41.232, 36.024], ["M5", 41.232, 40.344], ["M5", 41.232, 44.664], ["M5", 41.232, 48.984], ["M5", 41.232, 53.304], ["M5", 41.232, 57.624], ["M5", 41.232, 61.944], ["M5", 41.232, 66.264], ["M5", 41.232, 70.584], ["M5", 41.232, 74.904], ["M5", 41.232, 79.224], ["M5", 41.232, 83.544], ["M5", 41.232, 87.864], ["M5", 41.232, 92.184], ["M5", 41.232, 96.504], ["M5", 41.232, 100.824], ["M5", 41.232, 105.144], ["M5", 41.232, 109.464], ["M5", 41.232, 113.784], ["M5", 41.232, 118.104], ["M5", 41.232, 122.424], ["M5", 41.232, 126.744], ["M5", 41.232, 131.064], ["M5", 41.232, 135.384], ["M5", 41.232, 139.704], ["M5", 41.232, 144.024], ["M5", 41.232, 148.344], ["M5", 41.232, 152.664], ["M5", 41.232, 156.984], ["M5", 41.232, 161.304],
  ["M5", 43.392, 1.464], ["M5", 43.392, 5.784], ["M5", 43.392, 10.104], ["M5", 43.392, 14.424], ["M5", 43.392, 18.744], ["M5", 43.392, 23.064], ["M5", 43.392, 27.384], ["M5", 43.392, 31.704], ["M5", 43.392, 36.024], ["M5", 43.392, 40.344], ["M5", 43.392, 44.664], ["M5", 43.392, 48.984], ["M5", 43.392, 53.304], ["M5", 43.392, 57.624], ["M5", 43.392, 61.944], ["M5", 43.392, 66.264], ["M5", 43.392, 70.584], ["M5", 43.392, 74.904], ["M5", 43.392, 79.224], ["M5", 43.392, 83.544], ["M5", 43.392, 87.864], ["M5", 43.392, 92.184], ["M5", 43.392, 96.504], ["M5", 43.392, 100.824], ["M5", 43.392, 105.144], ["M5", 43.392, 109.464], ["M5", 43.392, 113.784], ["M5", 43.392, 118.104], ["M5", 43.392, 122.424], ["M5", 43.392, 126.744], ["M5", 43.392, 131.064], ["M5", 43.392, 135.384], ["M5", 43.392, 139.704], ["M5", 43.392, 144.024], ["M5", 43.392, 148.344], ["M5", 43.392, 152.664], ["M5", 43.392, 156.984], ["M5", 43.392, 161.304]
]
sources.VSS = [
  ["M5", 2.160, 1.080], ["M5", 2.160, 5.400], ["M5", 2.160, 9.720], ["M5", 2.160, 14.040], ["M5", 2.160, 18.360], ["M5", 2.160, 22.680], ["M5", 2.160, 27.000], ["M5", 2.160, 31.320], ["M5", 2.160, 35.640], ["M5", 2.160, 39.960], ["M5", 2.160, 44.280], ["M5", 2.160, 48.600], ["M5", 2.160, 52.920], ["M5", 2.160, 57.240], ["M5", 2.160, 61.560], ["M5", 2.160, 65.880], ["M5", 2.160, 70.200], ["M5", 2.160, 74.520], ["M5", 2.160, 78.840], ["M5", 2.160, 83.160], ["M5", 2.160, 87.480], ["M5", 2.160, 91.800], ["M5", 2.160, 96.120], ["M5", 2.160, 100.440], ["M5", 2.160, 104.760], ["M5", 2.160, 109.080], ["M5", 2.160, 113.400], ["M5", 2.160, 117.720], ["M5", 2.160, 122.040], ["M5", 2.160, 126.360], ["M5", 2.160, 130.680], ["M5", 2.160, 135.000], ["M5", 2.160, 139.320], ["M5", 2.160, 143.640], ["M5", 2.160, 147.960], ["M5", 2.160, 152.280], ["M5", 2.160, 156.600], ["M5", 2.160, 160.920],
  ["M5", 4.320, 1.080], ["M5", 4.320, 5.400], ["M5", 4.320, 9.720], ["M5", 4.320, 14.040], ["M5", 4.320, 18.360], ["M5", 4.320, 22.680], ["M5", 4.320, 27.000], ["M5", 4.320, 31.320], ["M5", 4.320, 35.640], ["M5", 4.320, 39.960], ["M5", 4.320, 44.280], ["M5", 4.320, 48.600], ["M5", 4.320, 52.920], ["M5", 4.320, 57.240], ["M5", 4.320, 61.560], ["M5", 4.320, 65.880], ["M5", 4.320, 70.200], ["M5", 4.320, 74.520], ["M5", 4.320, 78.840], ["M5", 4.320, 83.160], ["M5", 4.320, 87.480], ["M5", 4.320, 91.800], ["M5", 4.320, 96.120], ["M5", 4.320, 100.440], ["M5", 4.320, 104.760], ["M5", 4.320, 109.080], ["M5", 4.320, 113.400], ["M5", 4.320, 117.720], ["M5", 4.320, 122.040], ["M5", 4.320, 126.360], ["M5", 4.320, 130.680], ["M5", 4.320, 135.000], ["M5", 4.320, 139.320], ["M5", 4.320, 143.640], ["M5", 4.320, 147.960], ["M5", 4.320, 152.280], ["M5", 4.320, 156.600], ["M5", 4.320, 160.920],
  ["M5", 6.480, 1.080], ["M5", 6.480, 5.400], ["M5", 6.480, 9.720], ["M5", 6.480, 14.040], ["M5", 6.480, 18.360], ["M5", 6.480, 22.680], ["M5", 6.480, 27.000], ["M5", 6.480, 31.320], ["M5", 6.480, 35.640], ["M5", 6.480, 39.960], ["M5", 6.480, 44.280], ["M5", 6.480, 48.600], ["M5", 6.480, 52.920], ["M5", 6.480, 57.240], ["M5", 6.480, 61.560], ["M5", 6.480, 65.880], ["M5", 6.480, 70.200], ["M5", 6.480, 74.520], ["M5", 6.480, 78.840], ["M5", 6.480, 83.160], ["M5", 6.480, 87.480], ["M5", 6.480, 91.800], ["M5", 6.480, 96.120], ["M5", 6.480, 100.440], ["M5", 6.480, 104.760], ["M5", 6.480, 109.080], ["M5", 6.480, 113.400], ["M5", 6.480, 117.720], ["M5", 6.480, 122.040], ["M5", 6.480, 126.360], ["M5", 6.480, 130.680], ["M5", 6.480, 135.000], ["M5", 6.480, 139.320], ["M5", 6.480, 143.640], ["M5", 6.480, 147.960], ["M5", 6.480, 152.280], ["M5", 6.480, 156.600], ["M5", 6.480, 160.920],
  ["M5", 8.640, 1.080], ["M5", 8.640, 5.400], ["M5", 8.640, 9.720], ["M5", 8.640, 14.040], ["M5", 8.640, 18.360], ["M5", 8.640, 22.680], ["M5", 8.640, 27.000], ["M5", 8.640, 31.320], ["M5", 8.640, 35.640], ["M5", 8.640, 39.960], ["M5", 8.640, 44.280], ["M5", 8.640, 48.600], ["M5", 8.640, 52.920], ["M5", 8.640, 57.240], ["M5", 8.640, 61.560], ["M5", 8.640, 65.880], ["M5", 8.640, 70.200], ["M5", 8.640, 74.520], ["M5", 8.640, 78.840], ["M5", 8.640, 83.160], ["M5", 8.640, 87.480], ["M5", 8.640, 91.800], ["M5", 8.640, 96.120], ["M5", 8.640, 100.440], ["M5", 8.640, 104.760], ["M5", 8.640, 109.080], ["M5", 8.640, 113.400], ["M5", 8.640, 117.720], ["M5", 8.640, 122.040], ["M5", 8.640, 126.360], ["M5", 8.640, 130.680], ["M5", 8.640, 135.000], ["M5", 8.640, 139.320], ["M5", 8.640, 143.640], ["M5", 8.640, 147.960], ["M5", 8.640, 152.280], ["M5", 8.640, 156.600], ["M5", 8.640, 160.920],
  ["M5", 10.800, 1.080], ["M5", 10.800, 5.400], ["M5", 10.800, 9.720], ["M5", 10.800, 14.040], ["M5", 10.800, 18.360], ["M5", 10.800, 22.680], ["M5", 10.800, 27.000], ["M5", 10.800, 31.320], ["M5", 10.800, 35.640], ["M5", 10.800, 39.960], ["M5", 10.800, 44.280], ["M5", 10.800, 48.600], ["M5", 10.800, 52.920], ["M5", 10.800, 57.240], ["M5", 10.800, 61.560], ["M5", 10.800, 65.880], ["M5", 10.800, 70.200], ["M5", 10.800, 74.520], ["M5", 10.800, 78.840], ["M5", 10.800, 83.160], ["M5", 10.800, 87.480], ["M5", 10.800, 91.800], ["M5", 10.800, 96.120], ["M5", 10.800, 100.440], ["M5", 10.800, 104.760], ["M5", 10.800, 109.080], ["M5", 10.800, 113.400], ["M5", 10.800, 117.720], ["M5", 10.800, 122.040], ["M5", 10.800, 126.360], ["M5", 10.800, 130.680], ["M5", 10.800, 135.000], ["M5", 10.800, 139.320], ["M5", 10.800, 143.640], ["M5", 10.800, 147.960], ["M5", 10.800, 152.280], ["M5", 10.800, 156.600], ["M5", 10.800, 160.920],
  ["M5", 12.960, 1.080], ["M5", 12.960, 5.400], ["M5", 12.960, 9.720], ["M5", 12.960, 14.040], ["M5", 12.960, 18.360], ["M5", 12.960, 22.680], ["M5", 12.960, 27.000], ["M5", 12.960, 31.320], ["M5", 12.960, 35.640], ["M5", 12.960, 39.960], ["M5", 12.960, 44.280], ["M5", 12.960, 48.600], ["M5", 12.960, 52.920], ["M5", 12.960, 57.240], ["M5", 12.960, 61.560], ["M5", 12.960, 65.880], ["M5", 12.960, 70.200], ["M5", 12.960, 74.520], ["M5", 12.960, 78.840], ["M5", 12.960, 83.160], ["M5", 12.960, 87.480], ["M5", 12.960, 91.800], ["M5", 12.960, 96.120], ["M5", 12.960, 100.440], ["M5", 12.960, 104.760], ["M5", 12.960, 109.080], ["M5", 12.960, 113.400], ["M5", 12.960, 117.720], ["M5", 12.960, 122.040], ["M5", 12.960, 126.360], ["M5", 12.960, 130.680], ["M5", 12.960, 135.000], ["M5", 12.960, 139.320], ["M5", 12.960, 143.640], ["M5", 12.960, 147.960], ["M5", 12.960, 152.280], ["M5", 12.960, 156.600], ["M5", 12.960, 160.920],
  ["M5", 15.120, 1.080], ["M5", 15.120, 5.400], ["M5", 15.120, 9.720], ["M5", 15.120, 14.040], ["M5", 15.120, 18.360], ["M5", 15.120, 22.680], ["M5", 15.120, 27.000], ["M5", 15.120, 31.320], ["M5", 15.120, 35.640], ["M5", 15.120, 39.960], ["M5", 15.120, 44.280], ["M5", 15.120, 48.600], ["M5", 15.120, 52.920], ["M5", 15.120, 57.240], ["M5", 15.120, 61.560], ["M5", 15.120, 65.880], ["M5", 15.120, 70.200], ["M5", 15.120, 74.520], ["M5", 15.120, 78.840], ["M5", 15.120, 83.160], ["M5", 15.120, 87.480], ["M5", 15.120, 91.800], ["M5", 15.120, 96.120], ["M5", 15.120, 100.440], ["M5", 15.120, 104.760], ["M5", 15.120, 109.080], ["M5", 15.120, 113.400], ["M5", 15.120, 117.720], ["M5", 15.120, 122.040], ["M5", 15.120, 126.360], ["M5", 15.120, 130.680], ["M5", 15.120, 135.000], ["M5", 15.120, 139.320], ["M5", 15.120, 143.640], ["M5", 15.120, 147.960], ["M5", 15.120, 152.280], ["M5", 15.120, 156.600], ["M5", 15.120, 160.920],
  ["M5", 17.280, 1.080], ["M5", 17.280, 5.400], ["M5", 17.280, 9.720], ["M5", 17.280, 14.040], ["M5", 17.280, 18.360], ["M5", 17.280, 22.680], ["M5", 17.280, 27.000], ["M5", 17.280, 31.320], ["M5", 17.280, 35.640], ["M5", 17.280, 39.960], ["M5", 17.280, 44.280], ["M5", 17.280, 48.600], ["M5", 17.280, 52.920], ["M5", 17.280, 57.240], ["M5", 17.280, 61.560], ["M5", 17.280, 65.880], ["M5", 17.280, 70.200], ["M5", 17.280, 74.520], ["M5", 17.280, 78.840], ["M5", 17.280, 83.160], ["M5", 17.280, 87.480], ["M5", 17.280, 91.800], ["M5", 17.280, 96.120], ["M5", 17.280, 100.440], ["M5", 17.280, 104.760], ["M5", 17.280, 109.080], ["M5", 17.280, 113.400], ["M5", 17.280, 117.720], ["M5", 17.280, 122.040], ["M5", 17.280, 126.360], ["M5", 17.280, 130.680], ["M5", 17.280, 135.000], ["M5", 17.280, 139.320], ["M5", 17.280, 143.640], ["M5", 17.280, 147.960], ["M5", 17.280, 152.280], ["M5", 17.280, 156.600], ["M5", 17.280, 160.920],
  ["M5", 19.440, 1.080], ["M5", 19.440, 5.400], ["M5", 19.440, 9.720], ["M5", 19.440, 14.040], ["M5", 19.440, 18.360], ["M5", 19.440, 22.680], ["M5", 19.440, 27.000], ["M5", 19.440, 31.320], ["M5", 19.440, 35.640], ["M5", 19.440, 39.960], ["M5", 19.440, 44.280], ["M5", 19.440, 48.600], ["M5", 19.440, 52.920], ["M5", 19.440, 57.240], ["M5", 19.440, 61.560], ["M5", 19.440, 65.880], ["M5", 19.440, 70.200], ["M5", 19.440, 74.520], ["M5", 19.440, 78.840], ["M5", 19.440, 83.160], ["M5", 19.440, 87.480], ["M5", 19.440, 91.800], ["M5", 19.440, 96.120], ["M5", 19.440, 100.440], ["M5", 19.440, 104.760], ["M5", 19.440, 109.080], ["M5", 19.440, 113.400], ["M5", 19.440, 117.720], ["M5", 19.440, 122.040], ["M5", 19.440, 126.360], ["M5", 19.440, 130.680], ["M5", 19.440, 135.000], ["M5", 19.440, 139.320], ["M5", 19.440, 143.640], ["M5", 19.440, 147.960], ["M5", 19.440, 152.280], ["M5", 19.440, 156.600], ["M5", 19.440, 160.920],
  ["M5", 21.600, 1.080], ["M5", 21.600, 5.400], ["M5", 21.600, 9.720], ["M5", 21.600, 14.040], ["M5", 21.600, 18.360], ["M5", 21.600, 22.680], ["M5", 21.600, 27.000], ["M5", 21.600, 31.320], ["M5", 21.600, 35.640], ["M5", 21.600, 39.960], ["M5", 21.600, 44.280], ["M5", 21.600, 48.600], ["M5", 21.600, 52.920], ["M5", 21.600, 57.240], ["M5", 21.600, 61.560], ["M5", 21.600, 65.880], ["M5", 21.600, 70.200], ["M5", 21.600, 74.520], ["M5", 21.600, 78.840], ["M5", 21.600, 83.160], ["M5", 21.600, 87.480], ["M5", 21.600, 91.800], ["M5", 21.600, 96.120], ["M5", 21.600, 100.440], ["M5", 21.600, 104.760], ["M5", 21.600, 109.080], ["M5", 21.600, 113.400], ["M5", 21.600, 117.720], ["M5", 21.600, 122.040], ["M5", 21.600, 126.360], ["M5", 21.600, 130.680], ["M5", 21.600, 135.000], ["M5", 21.600, 139.320], ["M5", 21.600, 143.640], ["M5", 21.600, 147.960], ["M5", 21.600, 152.280], ["M5", 21.600, 156.600], ["M5", 21.600, 160.920],
  ["M5", 23.760, 1.080], ["M5", 23.760, 5.400], ["M5", 23.760, 9.720], ["M5", 23.760, 14.040], ["M5", 23.760, 18.360], ["M5", 23.760, 22.680], ["M5", 23.760, 27.000], ["M5", 23.760, 31.320], ["M5", 23.760, 35.640], ["M5", 23.760, 39.960], ["M5", 23.760, 44.280], ["M5", 23.760, 48.600], ["M5", 23.760, 52.920], ["M5", 23.760, 57.240], ["M5", 23.760, 61.560], ["M5", 23.760, 65.880], ["M5", 23.760, 70.200], ["M5", 23.760, 74.520], ["M5", 23.760, 78.840], ["M5", 23.760, 83.160], ["M5", 23.760, 87.480], ["M5", 23.760, 91.800], ["M5", 23.760, 96.120], ["M5", 23.760, 100.440], ["M5", 23.760, 104.760], ["M5", 23.760, 109.080], ["M5", 23.760, 113.400], ["M5", 23.760, 117.720], ["M5", 23.760, 122.040], ["M5", 23.760, 126.360], ["M5", 23.760, 130.680], ["M5", 23.760, 135.000], ["M5", 23.760, 139.320], ["M5", 23.760, 143.640], ["M5", 23.760, 147.960], ["M5", 23.760, 152.280], ["M5", 23.760, 156.600], ["M5", 23.760, 160.920],
  ["M5", 25.920, 1.080], ["M5", 25.920, 5.400], ["M5", 25.920, 9.720], ["M5", 25.920, 14.040], ["M5", 25.920, 18.360], ["M5", 25.920, 22.680], ["M5", 25.920, 27.000], ["M5", 25.920, 31.320], ["M5", 25.920, 35.640], ["M5", 25.920, 39.960], ["M5", 25.920, 44.280], ["M5", 25.920, 48.600], ["M5", 25.920, 52.920], ["M5", 25.920, 57.240], ["M5", 25.920, 61.560], ["M5", 25.920, 65.880], ["M5", 25.920, 70.200], ["M5", 25.920, 74.520], ["M5", 25.920, 78.840], ["M5", 25.920, 83.160], ["M5", 25.920, 87.480], ["M5", 25.920, 91.800], ["M5", 25.920, 96.120], ["M5", 25.920, 100.440], ["M5", 25.920, 104.760], ["M5", 25.920, 109.080], ["M5", 25.920, 113.400], ["M5", 25.920, 117.720], ["M5", 25.920, 122.040], ["M5", 25.920, 126.360], ["M5", 25.920, 130.680], ["M5", 25.920, 135.000], ["M5", 25.920, 139.320], ["M5", 25.920, 143.640], ["M5", 25.920, 147.960], ["M5", 25.920, 152.280], ["M5", 25.920, 156.600], ["M5", 25.920, 160.920],
  ["M5", 28.080, 1.080], ["M5", 28.080, 5.400], ["M5", 28.080, 9.720], ["M5", 28.080, 14.040], ["M5", 28.080, 18.360], ["M5", 28.080, 22.680], ["M5", 28.080, 27.000], ["M5", 28.080, 31.320], ["M5", 28.080, 35.640], ["M5", 28.080, 39.960], ["M5", 28.080, 44.280], ["M5", 28.080, 48.600], ["M5", 28.080, 52.920], ["M5", 28.080, 57.240], ["M5", 28.080, 61.560], ["M5", 28.080, 65.880], ["M5", 28.080, 70.200], ["M5", 28.080, 74.520], ["M5", 28.080, 78.840], ["M5", 28.080, 83.160], ["M5", 28.080, 87.480], ["M5", 28.080, 91.800], ["M5", 28.080, 96.120], ["M5", 28.080, 100.440], ["M5", 28.080, 104.760], ["M5", 28.080, 109.080], ["M5", 28.080, 113.400], ["M5", 28.080, 117.720], ["M5", 28.080, 122.040], ["M5", 28.080, 126.360], ["M5", 28.080, 130.680], ["M5", 28.080, 135.000], ["M5", 28.080, 139.320], ["M5", 28.080, 143.640], ["M5", 28.080, 147.960], ["M5", 28.080, 152.280], ["M5", 28.080, 156.600], ["M5", 28.080, 160.920],
  ["M5", 30.240, 1.080], ["M5", 30.240, 5.400], ["M5", 30.240, 9.720], ["M5", 30.240, 14.040], ["M5", 30.240, 18.360], ["M5", 30.240, 22.680], ["M5", 30.240, 27.000], ["M5", 30.240, 31.320], ["M5", 30.240, 35.640], ["M5", 30.240, 39.960], ["M5", 30.240, 44.280], ["M5", 30.240, 48.600], ["M5", 30.240, 52.920], ["M5", 30.240, 57.240], ["M5", 30.240, 61.560], ["M5", 30.240, 65.880], ["M5", 30.240, 70.200], ["M5", 30.240, 74.520], ["M5", 30.240, 78.840], ["M5", 30.240, 83.160], ["M5", 30.240, 87.480], ["M5", 30.240, 91.800], ["M5", 30.240, 96.120], ["M5", 30.240, 100.440], ["M5", 30.240, 104.760], ["M5", 30.240, 109.080], ["M5", 30.240, 113.400], ["M5", 30.240, 117.720], ["M5", 30.240, 122.040], ["M5", 30.240, 126.360], ["M5", 30.240, 130.680], ["M5", 30.240, 135.000], ["M5", 30.240, 139.320], ["M5", 30.240, 143.640], ["M5", 30.240, 147.960], ["M5", 30.240, 152.280], ["M5", 30.240, 156.600], ["M5", 30.240, 160.920],
  ["M5", 32.400, 1.080], ["M5", 32.400, 5.400], ["M5", 32.400, 9.720], ["M5", 32.400, 14.040], ["M5", 32.400, 18.360], ["M5", 32.400, 22.680], ["M5", 32.400, 27.000], ["M5", 32.400, 31.320], ["M5", 32.400, 35.640], ["M5", 32.400, 39.960], ["M5", 32.400, 44.280], ["M5", 32.400, 48.600], ["M5", 32.400, 52.920], ["M5", 32.400, 57.240], ["M5", 32.400, 61.560], ["M5", 32.400, 65.880], ["M5", 32.400, 70.200], ["M5", 32.400, 74.520], ["M5", 32.400, 78.840], ["M5", 32.400, 83.160], ["M5", 32.400, 87.480], ["M5", 32.400, 91.800], ["M5", 32.400, 96.120], ["M5", 32.400, 100.440], ["M5", 32.400, 104.760], ["M5", 32.400, 109.080], ["M5", 32.400, 113.400], ["M5", 32.400, 117.720], ["M5", 32.400, 122.040], ["M5", 32.400, 126.360], ["M5", 32.400, 130.680], ["M5", 32.400, 135.000], ["M5", 32.400, 139.320], ["M5", 32.400, 143.640], ["M5", 32.400, 147.960], ["M5", 32.400, 152.280], ["M5", 32.400, 156.600], ["M5", 32.400, 160.920],
  ["M5", 34.560, 1.080], ["M5", 34.560, 5.400], ["M5", 34.560, 9.720], ["M5", 34.560, 14.040], ["M5", 34.560, 18.360], ["M5", 34.560, 22.680], ["M5", 34.560, 27.000], ["M5", 34.560, 31.320], ["M5", 34.560, 35.640], ["M5", 34.560, 39.960], ["M5", 34.560, 44.280], ["M5", 34.560, 48.600], ["M5", 34.560, 52.920], ["M5", 34.560, 57.240], ["M5", 34.560, 61.560], ["M5", 34.560, 65.880], ["M5", 34.560, 70.200], ["M5", 34.560, 74.520], ["M5", 34.560, 78.840], ["M5", 34.560, 83.160], ["M5", 34.560, 87.480], ["M5", 34.560, 91.800], ["M5", 34.560, 96.120], ["M5", 34.560, 100.440], ["M5", 34.560, 104.760], ["M5", 34.560, 109.080], ["M5", 34.560, 113.400], ["M5", 34.560, 117.720], ["M5", 34.560, 122.040], ["M5", 34.560, 126.360], ["M5", 34.560, 130.680], ["M5", 34.560, 135.000], ["M5", 34.560, 139.320], ["M5", 34.560, 143.640], ["M5", 34.560, 147.960], ["M5", 34.560, 152.280], ["M5", 34.560, 156.600], ["M5", 34.560, 160.920],
  ["M5", 36.720, 1.080], ["M5", 36.720, 5.400], ["M5", 36.720, 9.720], ["M5", 36.720, 14.040], ["M5", 36.720, 18.360], ["M5", 36.720, 22.680], ["M5", 36.720, 27.000], ["M5", 36.720, 31.320], ["M5", 36.720, 35.640], ["M5", 36.720, 39.960], ["M5", 36.720, 44.280], ["M5", 36.720, 48.600], ["M5", 36.720, 52.920], ["M5", 36.720, 57.240], ["M5", 36.720, 61.560], ["M5", 36.720, 65.880], ["M5", 36.720, 70.200], ["M5", 36.720, 74.520], ["M5", 36.720, 78.840], ["M5", 36.720, 83.160], ["M5", 36.720, 87.480], ["M5", 36.720, 91.800], ["M5", 36.720, 96.120], ["M5", 36.720, 100.440], ["M5", 36.720, 104.760], ["M5", 36.720, 109.080], ["M5", 36.720, 113.400], ["M5", 36.720, 117.720], ["M5", 36.720, 122.040], ["M5", 36.720, 126.360], ["M5", 36.720, 130.680], ["M5", 36.720, 135.000], ["M5", 36.720, 139.320], ["M5", 36.720, 143.640], ["M5", 36.720, 147.960], ["M5", 36.720, 152.280], ["M5", 36.720, 156.600], ["M5", 36.720, 160.920],
  ["M5", 38.880, 1.080], ["M5", 38.880, 5.400], ["M5", 38.880, 9.720], ["M5", 38.880, 14.040], ["M5", 38.880, 18.360], ["M5", 38.880, 22.680], ["M5", 38.880, 27.000], ["M5", 38.880, 31.320], ["M5", 38.880, 35.640], ["M5", 38.880, 39.960], ["M5", 38.880, 44.280], ["M5", 38.880, 48.600], ["M5", 38.880, 52.920], ["M5", 38.880, 57.240], ["M5", 38.880, 61.560], ["M5", 38.880, 65.880], ["M5", 38.880, 70.200], ["M5", 38.880, 74.520], ["M5", 38.880, 78.840], ["M5", 38.880, 83.160], ["M5", 38.880, 87.480], ["M5", 38.880, 91.800], ["M5", 38.880, 96.120], ["M5", 38.880, 100.440], ["M5", 38.880, 104.760], ["M5", 38.880, 109.080], ["M5", 38.880, 113.400], ["M5", 38.880, 117.720], ["M5", 38.880, 122.040], ["M5", 38.880, 126.360], ["M5", 38.880, 130.680], ["M5", 38.880, 135.000], ["M5", 38.880, 139.320], ["M5", 38.880, 143.640], ["M5", 38.880, 147.960], ["M5", 38.880, 152.280], ["M5", 38.880, 156.600], ["M5", 38.880, 160.920],
  ["M5", 41.040, 1.080], ["M5", 41.040, 5.400], ["M5", 41.040, 9.720], ["M5", 41.040, 14.040], ["M5", 41.040, 18.360], ["M5", 41.040, 22.680], ["M5", 41.040, 27.000], ["M5", 41.040, 31.320], ["M5", 41.040, 35.640], ["M5", 41.040, 39.960], ["M5", 41.040, 44.280], ["M5", 41.040, 48.600], ["M5", 41.040, 52.920], ["M5", 41.040, 57.240], ["M5", 41.040, 61.560], ["M5", 41.040, 65.880], ["M5", 41.040, 70.200], ["M5", 41.040, 74.520], ["M5", 41.040, 78.840], ["M5", 41.040, 83.160], ["M5", 41.040, 87.480], ["M5", 41.040, 91.800], ["M5", 41.040, 96.120], ["M5", 41.040, 100.440], ["M5", 41.040, 104.760], ["M5", 41.040, 109.080], ["M5", 41.040, 113.400], ["M5", 41.040, 117.720], ["M5", 41.040, 122.040], ["M5", 41.040, 126.360], ["M5", 41.040, 130.680], ["M5", 41.040, 135.000], ["M5", 41.040, 139.320], ["M5", 41.040, 143.640], ["M5", 41.040, 147.960], ["M5", 41.040, 152.280], ["M5", 41.040, 156.600], ["M5", 41.040, 160.920],
  ["M5", 43.200, 1.080], ["M5", 43.200, 5.400], ["M5", 43.200, 9.720], ["M5", 43.200, 14.040], ["M5", 43.200, 18.360], ["M5", 43.200, 22.680], ["M5", 43.200, 27.000], ["M5", 43.200, 31.320], ["M5", 43.200, 35.640], ["M5", 43.200, 39.960], ["M5", 43.200, 44.280], ["M5", 43.200, 48.600], ["M5", 43.200, 52.920], ["M5", 43.200, 57.240], ["M5", 43.200, 61.560], ["M5", 43.200, 65.880], ["M5", 43.200, 70.200], ["M5", 43.200, 74.520], ["M5", 43.200, 78.840], ["M5", 43.200, 83.160], ["M5", 43.200, 87.480], ["M5", 43.200, 91.800], ["M5", 43.200, 96.120], ["M5", 43.200, 100.440], ["M5", 43.200, 104.760], ["M5", 43.200, 109.080], ["M5", 43.200, 113.400], ["M5", 43.200, 117.720], ["M5", 43.200, 122.040], ["M5", 43.200, 126.360], ["M5", 43.200, 130.680], ["M5", 43.200, 135.000], ["M5", 43.200, 139.320], ["M5", 43.200, 143.640], ["M5", 43.200, 147.960], ["M5", 43.200, 152.280], ["M5", 43.200, 156.600], ["M5", 43.200, 160.920]
]
