include = "signoff/cagg.limits.toml"
design = "designs/cagg.json"
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cagg_port"
lef = "build/flow/cagg_port/views/cagg_port.lef"
gds = "build/flow/cagg_port/results/asap7/cagg_port/eco/6_final.gds"
lib = { slow = "build/flow/cagg_port/views/cagg_port_slow.lib", typical = "build/flow/cagg_port/views/cagg_port_typical.lib", fast = "build/flow/cagg_port/views/cagg_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cagg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cagg.shift.sdc"]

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

# In shift the functional port budgets stay in the SDC; the same figures bind there.
[[timing.port]]
name = "rx*_*"
modes = ["shift"]
input_ns = [0.060, 1.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "time_gray"
modes = ["shift"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[files]
synth = "build/flow/cagg/results/asap7/cagg/base/1_2_yosys.v"
odb = "build/flow/cagg/results/asap7/cagg/base/6_final.odb"
gds = "build/flow/cagg/results/asap7/cagg/base/6_final.gds"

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
reason = "a lock-up latch holds the shifted bit for half a cycle between two clock trees"

# Outputs held constant and inputs left unread
[[allow]]
what = "constant_output"
names = ["axi_awaddr[*]", "axi_awlen[*]", "axi_awsize[*]", "axi_awburst[*]", "axi_awcache[*]", "axi_awprot[*]", "axi_wstrb[*]"]
reason = "bursts are whole 2 KB blocks of 64 beats of 32 bytes with every strobe set, so the low address bits and the burst attributes are fixed"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, and the register port ignores the byte address bits"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync_q"]
reason = "asserted asynchronously, released through cagg_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync_q"]
reason = "asserted asynchronously, released through cagg_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_regs.u_core_reset_sync.stage1_q"]
reason = "the register port reads the core reset as a status level"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "partition reset pins; each partition releases them through its own cagg_reset_sync, which its sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ack", "u_port*.cfg_ack", "u_port*.port_in_reset"]
reason = "acknowledge toggles and the ports' in-reset flags into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q"]
to = ["u_core_regs.u_request_sync.stage1_q"]
reason = "request toggle of the register handshake into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata", "u_port*.cfg_rdata"]
to = ["u_regs.reg_rdata"]
reason = "read data held until the acknowledge toggle, loaded only after its synchronized edge"

[[crossing]]
scheme = "other"
from = ["u_regs.request_q", "u_regs.write_q", "u_regs.cfg_addr", "u_regs.cfg_wdata"]
to = ["u_port*.cfg_req", "u_port*.cfg_write", "u_port*.cfg_addr", "u_port*.cfg_wdata"]
reason = "register handshake into a partition, which synchronizes the request toggle and qualifies the held access itself; its sign-off checks both"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_q", "u_regs.core_addr", "u_regs.core_wdata"]
reason = "access held by the register port until the acknowledge, used only after the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.ts_gray"]
to = ["u_time_base.u_gray_sync.stage1_q"]
reason = "Gray count from ts_clk, one bit changes a step"

[[crossing]]
scheme = "other"
from = ["u_time_base.ts_gray"]
to = ["u_port*.time_gray"]
reason = "Gray count into each partition's time synchronizer, which its sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_time_base.ts_gray", "u_port*.scan_out"]
to = ["scan_out"]
reason = "scan chain outputs, not used in func"
