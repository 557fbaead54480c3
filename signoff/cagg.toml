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

# Static drop at the top
# The chip's M8 straps are taken to cross the top's M7 supply pins every
# 21.6 um for each net, so a feed point stands on each M7 strap at each
# crossing. The sources lists are generated by scripts/power_sources.tcl
# from the top's floorplan database (make power-sources-top).
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_64x256 = 3.0
sources.VDD = [
  ["M7", 557.952, 10.800], ["M7", 557.952, 32.400], ["M7", 557.952, 54.000], ["M7", 557.952, 75.600], ["M7", 557.952, 97.200], ["M7", 557.952, 118.800], ["M7", 557.952, 140.400], ["M7", 557.952, 162.000],
  ["M7", 557.952, 183.600], ["M7", 557.952, 205.200], ["M7", 557.952, 226.800], ["M7", 557.952, 248.400], ["M7", 557.952, 270.000], ["M7", 547.152, 10.800], ["M7", 547.152, 32.400], ["M7", 547.152, 54.000],
  ["M7", 547.152, 75.600], ["M7", 547.152, 97.200], ["M7", 547.152, 118.800], ["M7", 547.152, 140.400], ["M7", 547.152, 162.000], ["M7", 547.152, 183.600], ["M7", 547.152, 205.200], ["M7", 547.152, 226.800],
  ["M7", 547.152, 248.400], ["M7", 547.152, 270.000], ["M7", 536.352, 10.800], ["M7", 536.352, 32.400], ["M7", 536.352, 54.000], ["M7", 536.352, 75.600], ["M7", 536.352, 97.200], ["M7", 536.352, 118.800],
  ["M7", 536.352, 140.400], ["M7", 536.352, 162.000], ["M7", 536.352, 183.600], ["M7", 536.352, 205.200], ["M7", 536.352, 226.800], ["M7", 536.352, 248.400], ["M7", 536.352, 270.000], ["M7", 525.552, 10.800],
  ["M7", 525.552, 32.400], ["M7", 525.552, 54.000], ["M7", 525.552, 75.600], ["M7", 525.552, 97.200], ["M7", 525.552, 118.800], ["M7", 525.552, 140.400], ["M7", 525.552, 162.000], ["M7", 525.552, 183.600],
  ["M7", 525.552, 205.200], ["M7", 525.552, 226.800], ["M7", 525.552, 248.400], ["M7", 525.552, 270.000], ["M7", 514.752, 10.800], ["M7", 514.752, 32.400], ["M7", 514.752, 54.000], ["M7", 514.752, 75.600],
  ["M7", 514.752, 97.200], ["M7", 514.752, 118.800], ["M7", 514.752, 140.400], ["M7", 514.752, 162.000], ["M7", 514.752, 183.600], ["M7", 514.752, 205.200], ["M7", 514.752, 226.800], ["M7", 514.752, 248.400],
  ["M7", 514.752, 270.000], ["M7", 503.952, 10.800], ["M7", 503.952, 32.400], ["M7", 503.952, 54.000], ["M7", 503.952, 75.600], ["M7", 503.952, 97.200], ["M7", 503.952, 118.800], ["M7", 503.952, 140.400],
  ["M7", 503.952, 162.000], ["M7", 503.952, 183.600], ["M7", 503.952, 205.200], ["M7", 503.952, 226.800], ["M7", 503.952, 248.400], ["M7", 503.952, 270.000], ["M7", 493.152, 10.800], ["M7", 493.152, 32.400],
  ["M7", 493.152, 54.000], ["M7", 493.152, 75.600], ["M7", 493.152, 97.200], ["M7", 493.152, 118.800], ["M7", 493.152, 140.400], ["M7", 493.152, 162.000], ["M7", 493.152, 183.600], ["M7", 493.152, 205.200],
  ["M7", 493.152, 226.800], ["M7", 493.152, 248.400], ["M7", 493.152, 270.000], ["M7", 482.352, 10.800], ["M7", 482.352, 32.400], ["M7", 482.352, 54.000], ["M7", 482.352, 75.600], ["M7", 482.352, 97.200],
  ["M7", 482.352, 118.800], ["M7", 482.352, 140.400], ["M7", 482.352, 162.000], ["M7", 482.352, 183.600], ["M7", 482.352, 205.200], ["M7", 482.352, 226.800], ["M7", 482.352, 248.400], ["M7", 482.352, 270.000],
  ["M7", 471.552, 10.800], ["M7", 471.552, 32.400], ["M7", 471.552, 54.000], ["M7", 471.552, 75.600], ["M7", 471.552, 97.200], ["M7", 471.552, 118.800], ["M7", 471.552, 140.400], ["M7", 471.552, 162.000],
  ["M7", 471.552, 183.600], ["M7", 471.552, 205.200], ["M7", 471.552, 226.800], ["M7", 471.552, 248.400], ["M7", 471.552, 270.000], ["M7", 460.752, 10.800], ["M7", 460.752, 32.400], ["M7", 460.752, 54.000],
  ["M7", 460.752, 75.600], ["M7", 460.752, 97.200], ["M7", 460.752, 118.800], ["M7", 460.752, 140.400], ["M7", 460.752, 162.000], ["M7", 460.752, 183.600], ["M7", 460.752, 205.200], ["M7", 460.752, 226.800],
  ["M7", 460.752, 248.400], ["M7", 460.752, 270.000], ["M7", 449.952, 10.800], ["M7", 449.952, 32.400], ["M7", 449.952, 54.000], ["M7", 449.952, 75.600], ["M7", 449.952, 97.200], ["M7", 449.952, 118.800],
  ["M7", 449.952, 140.400], ["M7", 449.952, 162.000], ["M7", 449.952, 183.600], ["M7", 449.952, 205.200], ["M7", 449.952, 226.800], ["M7", 449.952, 248.400], ["M7", 449.952, 270.000], ["M7", 439.152, 10.800],
  ["M7", 439.152, 32.400], ["M7", 439.152, 54.000], ["M7", 439.152, 75.600], ["M7", 439.152, 97.200], ["M7", 439.152, 118.800], ["M7", 439.152, 140.400], ["M7", 439.152, 162.000], ["M7", 439.152, 183.600],
  ["M7", 439.152, 205.200], ["M7", 439.152, 226.800], ["M7", 439.152, 248.400], ["M7", 439.152, 270.000], ["M7", 428.352, 10.800], ["M7", 428.352, 32.400], ["M7", 428.352, 54.000], ["M7", 428.352, 75.600],
  ["M7", 428.352, 97.200], ["M7", 428.352, 118.800], ["M7", 428.352, 140.400], ["M7", 428.352, 162.000], ["M7", 428.352, 183.600], ["M7", 428.352, 205.200], ["M7", 428.352, 226.800], ["M7", 428.352, 248.400],
  ["M7", 428.352, 270.000], ["M7", 417.552, 10.800], ["M7", 417.552, 32.400], ["M7", 417.552, 54.000], ["M7", 417.552, 75.600], ["M7", 417.552, 97.200], ["M7", 417.552, 118.800], ["M7", 417.552, 140.400],
  ["M7", 417.552, 162.000], ["M7", 417.552, 183.600], ["M7", 417.552, 205.200], ["M7", 417.552, 226.800], ["M7", 417.552, 248.400], ["M7", 417.552, 270.000], ["M7", 406.752, 10.800], ["M7", 406.752, 32.400],
  ["M7", 406.752, 54.000], ["M7", 406.752, 75.600], ["M7", 406.752, 97.200], ["M7", 406.752, 118.800], ["M7", 406.752, 140.400], ["M7", 406.752, 162.000], ["M7", 406.752, 183.600], ["M7", 406.752, 205.200],
  ["M7", 406.752, 226.800], ["M7", 406.752, 248.400], ["M7", 406.752, 270.000], ["M7", 395.952, 10.800], ["M7", 395.952, 32.400], ["M7", 395.952, 54.000], ["M7", 395.952, 75.600], ["M7", 395.952, 97.200],
  ["M7", 395.952, 118.800], ["M7", 395.952, 140.400], ["M7", 395.952, 162.000], ["M7", 395.952, 183.600], ["M7", 395.952, 205.200], ["M7", 395.952, 226.800], ["M7", 395.952, 248.400], ["M7", 395.952, 270.000],
  ["M7", 385.152, 10.800], ["M7", 385.152, 32.400], ["M7", 385.152, 54.000], ["M7", 385.152, 75.600], ["M7", 385.152, 97.200], ["M7", 385.152, 118.800], ["M7", 385.152, 140.400], ["M7", 385.152, 162.000],
  ["M7", 385.152, 183.600], ["M7", 385.152, 205.200], ["M7", 385.152, 226.800], ["M7", 385.152, 248.400], ["M7", 385.152, 270.000], ["M7", 374.352, 10.800], ["M7", 374.352, 32.400], ["M7", 374.352, 54.000],
  ["M7", 374.352, 75.600], ["M7", 374.352, 97.200], ["M7", 374.352, 118.800], ["M7", 374.352, 140.400], ["M7", 374.352, 162.000], ["M7", 374.352, 183.600], ["M7", 374.352, 205.200], ["M7", 374.352, 226.800],
  ["M7", 374.352, 248.400], ["M7", 374.352, 270.000], ["M7", 363.552, 10.800], ["M7", 363.552, 32.400], ["M7", 363.552, 54.000], ["M7", 363.552, 75.600], ["M7", 363.552, 97.200], ["M7", 363.552, 118.800],
  ["M7", 363.552, 140.400], ["M7", 363.552, 162.000], ["M7", 363.552, 183.600], ["M7", 363.552, 205.200], ["M7", 363.552, 226.800], ["M7", 363.552, 248.400], ["M7", 363.552, 270.000], ["M7", 352.752, 10.800],
  ["M7", 352.752, 32.400], ["M7", 352.752, 54.000], ["M7", 352.752, 75.600], ["M7", 352.752, 97.200], ["M7", 352.752, 118.800], ["M7", 352.752, 140.400], ["M7", 352.752, 162.000], ["M7", 352.752, 183.600],
  ["M7", 352.752, 205.200], ["M7", 352.752, 226.800], ["M7", 352.752, 248.400], ["M7", 352.752, 270.000], ["M7", 341.952, 10.800], ["M7", 341.952, 32.400], ["M7", 341.952, 54.000], ["M7", 341.952, 75.600],
  ["M7", 341.952, 97.200], ["M7", 341.952, 118.800], ["M7", 341.952, 140.400], ["M7", 341.952, 162.000], ["M7", 341.952, 183.600], ["M7", 341.952, 205.200], ["M7", 341.952, 226.800], ["M7", 341.952, 248.400],
  ["M7", 341.952, 270.000], ["M7", 331.152, 10.800], ["M7", 331.152, 32.400], ["M7", 331.152, 54.000], ["M7", 331.152, 75.600], ["M7", 331.152, 97.200], ["M7", 331.152, 118.800], ["M7", 331.152, 140.400],
  ["M7", 331.152, 162.000], ["M7", 331.152, 183.600], ["M7", 331.152, 205.200], ["M7", 331.152, 226.800], ["M7", 331.152, 248.400], ["M7", 331.152, 270.000], ["M7", 320.352, 10.800], ["M7", 320.352, 32.400],
  ["M7", 320.352, 54.000], ["M7", 320.352, 75.600], ["M7", 320.352, 97.200], ["M7", 320.352, 118.800], ["M7", 320.352, 140.400], ["M7", 320.352, 162.000], ["M7", 320.352, 183.600], ["M7", 320.352, 205.200],
  ["M7", 320.352, 226.800], ["M7", 320.352, 248.400], ["M7", 320.352, 270.000], ["M7", 309.552, 10.800], ["M7", 309.552, 32.400], ["M7", 309.552, 54.000], ["M7", 309.552, 75.600], ["M7", 309.552, 97.200],
  ["M7", 309.552, 118.800], ["M7", 309.552, 140.400], ["M7", 309.552, 162.000], ["M7", 309.552, 183.600], ["M7", 309.552, 205.200], ["M7", 309.552, 226.800], ["M7", 309.552, 248.400], ["M7", 309.552, 270.000],
  ["M7", 298.752, 10.800], ["M7", 298.752, 32.400], ["M7", 298.752, 54.000], ["M7", 298.752, 75.600], ["M7", 298.752, 97.200], ["M7", 298.752, 118.800], ["M7", 298.752, 140.400], ["M7", 298.752, 162.000],
  ["M7", 298.752, 183.600], ["M7", 298.752, 205.200], ["M7", 298.752, 226.800], ["M7", 298.752, 248.400], ["M7", 298.752, 270.000], ["M7", 287.952, 10.800], ["M7", 287.952, 32.400], ["M7", 287.952, 54.000],
  ["M7", 287.952, 75.600], ["M7", 287.952, 97.200], ["M7", 287.952, 118.800], ["M7", 287.952, 140.400], ["M7", 287.952, 162.000], ["M7", 287.952, 183.600], ["M7", 287.952, 205.200], ["M7", 287.952, 226.800],
  ["M7", 287.952, 248.400], ["M7", 287.952, 270.000], ["M7", 277.152, 10.800], ["M7", 277.152, 32.400], ["M7", 277.152, 54.000], ["M7", 277.152, 75.600], ["M7", 277.152, 97.200], ["M7", 277.152, 118.800],
  ["M7", 277.152, 140.400], ["M7", 277.152, 162.000], ["M7", 277.152, 183.600], ["M7", 277.152, 205.200], ["M7", 277.152, 226.800], ["M7", 277.152, 248.400], ["M7", 277.152, 270.000], ["M7", 266.352, 10.800],
  ["M7", 266.352, 32.400], ["M7", 266.352, 54.000], ["M7", 266.352, 75.600], ["M7", 266.352, 97.200], ["M7", 266.352, 118.800], ["M7", 266.352, 140.400], ["M7", 266.352, 162.000], ["M7", 266.352, 183.600],
  ["M7", 266.352, 205.200], ["M7", 266.352, 226.800], ["M7", 266.352, 248.400], ["M7", 266.352, 270.000], ["M7", 255.552, 10.800], ["M7", 255.552, 32.400], ["M7", 255.552, 54.000], ["M7", 255.552, 75.600],
  ["M7", 255.552, 97.200], ["M7", 255.552, 118.800], ["M7", 255.552, 140.400], ["M7", 255.552, 162.000], ["M7", 255.552, 183.600], ["M7", 255.552, 205.200], ["M7", 255.552, 226.800], ["M7", 255.552, 248.400],
  ["M7", 255.552, 270.000], ["M7", 244.752, 10.800], ["M7", 244.752, 32.400], ["M7", 244.752, 54.000], ["M7", 244.752, 75.600], ["M7", 244.752, 97.200], ["M7", 244.752, 118.800], ["M7", 244.752, 140.400],
  ["M7", 244.752, 162.000], ["M7", 244.752, 183.600], ["M7", 244.752, 205.200], ["M7", 244.752, 226.800], ["M7", 244.752, 248.400], ["M7", 244.752, 270.000], ["M7", 233.952, 10.800], ["M7", 233.952, 32.400],
  ["M7", 233.952, 54.000], ["M7", 233.952, 75.600], ["M7", 233.952, 97.200], ["M7", 233.952, 118.800], ["M7", 233.952, 140.400], ["M7", 233.952, 162.000], ["M7", 233.952, 183.600], ["M7", 233.952, 205.200],
  ["M7", 233.952, 226.800], ["M7", 233.952, 248.400], ["M7", 233.952, 270.000], ["M7", 223.152, 10.800], ["M7", 223.152, 32.400], ["M7", 223.152, 54.000], ["M7", 223.152, 75.600], ["M7", 223.152, 97.200],
  ["M7", 223.152, 118.800], ["M7", 223.152, 140.400], ["M7", 223.152, 162.000], ["M7", 223.152, 183.600], ["M7", 223.152, 205.200], ["M7", 223.152, 226.800], ["M7", 223.152, 248.400], ["M7", 223.152, 270.000],
  ["M7", 212.352, 10.800], ["M7", 212.352, 32.400], ["M7", 212.352, 54.000], ["M7", 212.352, 75.600], ["M7", 212.352, 97.200], ["M7", 212.352, 118.800], ["M7", 212.352, 140.400], ["M7", 212.352, 162.000],
  ["M7", 212.352, 183.600], ["M7", 212.352, 205.200], ["M7", 212.352, 226.800], ["M7", 212.352, 248.400], ["M7", 212.352, 270.000], ["M7", 201.552, 10.800], ["M7", 201.552, 32.400], ["M7", 201.552, 54.000],
  ["M7", 201.552, 75.600], ["M7", 201.552, 97.200], ["M7", 201.552, 118.800], ["M7", 201.552, 140.400], ["M7", 201.552, 162.000], ["M7", 201.552, 183.600], ["M7", 201.552, 205.200], ["M7", 201.552, 226.800],
  ["M7", 201.552, 248.400], ["M7", 201.552, 270.000], ["M7", 190.752, 10.800], ["M7", 190.752, 32.400], ["M7", 190.752, 54.000], ["M7", 190.752, 75.600], ["M7", 190.752, 97.200], ["M7", 190.752, 118.800],
  ["M7", 190.752, 140.400], ["M7", 190.752, 162.000], ["M7", 190.752, 183.600], ["M7", 190.752, 205.200], ["M7", 190.752, 226.800], ["M7", 190.752, 248.400], ["M7", 190.752, 270.000], ["M7", 179.952, 10.800],
  ["M7", 179.952, 32.400], ["M7", 179.952, 54.000], ["M7", 179.952, 75.600], ["M7", 179.952, 97.200], ["M7", 179.952, 118.800], ["M7", 179.952, 140.400], ["M7", 179.952, 162.000], ["M7", 179.952, 183.600],
  ["M7", 179.952, 205.200], ["M7", 179.952, 226.800], ["M7", 179.952, 248.400], ["M7", 179.952, 270.000], ["M7", 169.152, 10.800], ["M7", 169.152, 32.400], ["M7", 169.152, 54.000], ["M7", 169.152, 75.600],
  ["M7", 169.152, 97.200], ["M7", 169.152, 118.800], ["M7", 169.152, 140.400], ["M7", 169.152, 162.000], ["M7", 169.152, 183.600], ["M7", 169.152, 205.200], ["M7", 169.152, 226.800], ["M7", 169.152, 248.400],
  ["M7", 169.152, 270.000], ["M7", 158.352, 10.800], ["M7", 158.352, 32.400], ["M7", 158.352, 54.000], ["M7", 158.352, 75.600], ["M7", 158.352, 97.200], ["M7", 158.352, 118.800], ["M7", 158.352, 140.400],
  ["M7", 158.352, 162.000], ["M7", 158.352, 183.600], ["M7", 158.352, 205.200], ["M7", 158.352, 226.800], ["M7", 158.352, 248.400], ["M7", 158.352, 270.000], ["M7", 147.552, 10.800], ["M7", 147.552, 32.400],
  ["M7", 147.552, 54.000], ["M7", 147.552, 75.600], ["M7", 147.552, 97.200], ["M7", 147.552, 118.800], ["M7", 147.552, 140.400], ["M7", 147.552, 162.000], ["M7", 147.552, 183.600], ["M7", 147.552, 205.200],
  ["M7", 147.552, 226.800], ["M7", 147.552, 248.400], ["M7", 147.552, 270.000], ["M7", 136.752, 10.800], ["M7", 136.752, 32.400], ["M7", 136.752, 54.000], ["M7", 136.752, 75.600], ["M7", 136.752, 97.200],
  ["M7", 136.752, 118.800], ["M7", 136.752, 140.400], ["M7", 136.752, 162.000], ["M7", 136.752, 183.600], ["M7", 136.752, 205.200], ["M7", 136.752, 226.800], ["M7", 136.752, 248.400], ["M7", 136.752, 270.000],
  ["M7", 125.952, 10.800], ["M7", 125.952, 32.400], ["M7", 125.952, 54.000], ["M7", 125.952, 75.600], ["M7", 125.952, 97.200], ["M7", 125.952, 118.800], ["M7", 125.952, 140.400], ["M7", 125.952, 162.000],
  ["M7", 125.952, 183.600], ["M7", 125.952, 205.200], ["M7", 125.952, 226.800], ["M7", 125.952, 248.400], ["M7", 125.952, 270.000], ["M7", 115.152, 10.800], ["M7", 115.152, 32.400], ["M7", 115.152, 54.000],
  ["M7", 115.152, 75.600], ["M7", 115.152, 97.200], ["M7", 115.152, 118.800], ["M7", 115.152, 140.400], ["M7", 115.152, 162.000], ["M7", 115.152, 183.600], ["M7", 115.152, 205.200], ["M7", 115.152, 226.800],
  ["M7", 115.152, 248.400], ["M7", 115.152, 270.000], ["M7", 104.352, 10.800], ["M7", 104.352, 32.400], ["M7", 104.352, 54.000], ["M7", 104.352, 75.600], ["M7", 104.352, 97.200], ["M7", 104.352, 118.800],
  ["M7", 104.352, 140.400], ["M7", 104.352, 162.000], ["M7", 104.352, 183.600], ["M7", 104.352, 205.200], ["M7", 104.352, 226.800], ["M7", 104.352, 248.400], ["M7", 104.352, 270.000], ["M7", 93.552, 10.800],
  ["M7", 93.552, 32.400], ["M7", 93.552, 54.000], ["M7", 93.552, 75.600], ["M7", 93.552, 97.200], ["M7", 93.552, 118.800], ["M7", 93.552, 140.400], ["M7", 93.552, 162.000], ["M7", 93.552, 183.600],
  ["M7", 93.552, 205.200], ["M7", 93.552, 226.800], ["M7", 93.552, 248.400], ["M7", 93.552, 270.000], ["M7", 82.752, 10.800], ["M7", 82.752, 32.400], ["M7", 82.752, 54.000], ["M7", 82.752, 75.600],
  ["M7", 82.752, 97.200], ["M7", 82.752, 118.800], ["M7", 82.752, 140.400], ["M7", 82.752, 162.000], ["M7", 82.752, 183.600], ["M7", 82.752, 205.200], ["M7", 82.752, 226.800], ["M7", 82.752, 248.400],
  ["M7", 82.752, 270.000], ["M7", 71.952, 10.800], ["M7", 71.952, 32.400], ["M7", 71.952, 54.000], ["M7", 71.952, 75.600], ["M7", 71.952, 97.200], ["M7", 71.952, 118.800], ["M7", 71.952, 140.400],
  ["M7", 71.952, 162.000], ["M7", 71.952, 183.600], ["M7", 71.952, 205.200], ["M7", 71.952, 226.800], ["M7", 71.952, 248.400], ["M7", 71.952, 270.000], ["M7", 61.152, 10.800], ["M7", 61.152, 32.400],
  ["M7", 61.152, 54.000], ["M7", 61.152, 75.600], ["M7", 61.152, 97.200], ["M7", 61.152, 118.800], ["M7", 61.152, 140.400], ["M7", 61.152, 162.000], ["M7", 61.152, 183.600], ["M7", 61.152, 205.200],
  ["M7", 61.152, 226.800], ["M7", 61.152, 248.400], ["M7", 61.152, 270.000], ["M7", 50.352, 10.800], ["M7", 50.352, 32.400], ["M7", 50.352, 54.000], ["M7", 50.352, 75.600], ["M7", 50.352, 97.200],
  ["M7", 50.352, 118.800], ["M7", 50.352, 140.400], ["M7", 50.352, 162.000], ["M7", 50.352, 183.600], ["M7", 50.352, 205.200], ["M7", 50.352, 226.800], ["M7", 50.352, 248.400], ["M7", 50.352, 270.000],
  ["M7", 39.552, 10.800], ["M7", 39.552, 32.400], ["M7", 39.552, 54.000], ["M7", 39.552, 75.600], ["M7", 39.552, 97.200], ["M7", 39.552, 118.800], ["M7", 39.552, 140.400], ["M7", 39.552, 162.000],
  ["M7", 39.552, 183.600], ["M7", 39.552, 205.200], ["M7", 39.552, 226.800], ["M7", 39.552, 248.400], ["M7", 39.552, 270.000], ["M7", 28.752, 10.800], ["M7", 28.752, 32.400], ["M7", 28.752, 54.000],
  ["M7", 28.752, 75.600], ["M7", 28.752, 97.200], ["M7", 28.752, 118.800], ["M7", 28.752, 140.400], ["M7", 28.752, 162.000], ["M7", 28.752, 183.600], ["M7", 28.752, 205.200], ["M7", 28.752, 226.800],
  ["M7", 28.752, 248.400], ["M7", 28.752, 270.000], ["M7", 17.952, 10.800], ["M7", 17.952, 32.400], ["M7", 17.952, 54.000], ["M7", 17.952, 75.600], ["M7", 17.952, 97.200], ["M7", 17.952, 118.800],
  ["M7", 17.952, 140.400], ["M7", 17.952, 162.000], ["M7", 17.952, 183.600], ["M7", 17.952, 205.200], ["M7", 17.952, 226.800], ["M7", 17.952, 248.400], ["M7", 17.952, 270.000], ["M7", 7.152, 10.800],
  ["M7", 7.152, 32.400], ["M7", 7.152, 54.000], ["M7", 7.152, 75.600], ["M7", 7.152, 97.200], ["M7", 7.152, 118.800], ["M7", 7.152, 140.400], ["M7", 7.152, 162.000], ["M7", 7.152, 183.600],
  ["M7", 7.152, 205.200], ["M7", 7.152, 226.800], ["M7", 7.152, 248.400], ["M7", 7.152, 270.000]
]
sources.VSS = [
  ["M7", 557.280, 21.600], ["M7", 557.280, 43.200], ["M7", 557.280, 64.800], ["M7", 557.280, 86.400], ["M7", 557.280, 108.000], ["M7", 557.280, 129.600], ["M7", 557.280, 151.200], ["M7", 557.280, 172.800],
  ["M7", 557.280, 194.400], ["M7", 557.280, 216.000], ["M7", 557.280, 237.600], ["M7", 557.280, 259.200], ["M7", 546.480, 21.600], ["M7", 546.480, 43.200], ["M7", 546.480, 64.800], ["M7", 546.480, 86.400],
  ["M7", 546.480, 108.000], ["M7", 546.480, 129.600], ["M7", 546.480, 151.200], ["M7", 546.480, 172.800], ["M7", 546.480, 194.400], ["M7", 546.480, 216.000], ["M7", 546.480, 237.600], ["M7", 546.480, 259.200],
  ["M7", 535.680, 21.600], ["M7", 535.680, 43.200], ["M7", 535.680, 64.800], ["M7", 535.680, 86.400], ["M7", 535.680, 108.000], ["M7", 535.680, 129.600], ["M7", 535.680, 151.200], ["M7", 535.680, 172.800],
  ["M7", 535.680, 194.400], ["M7", 535.680, 216.000], ["M7", 535.680, 237.600], ["M7", 535.680, 259.200], ["M7", 524.880, 21.600], ["M7", 524.880, 43.200], ["M7", 524.880, 64.800], ["M7", 524.880, 86.400],
  ["M7", 524.880, 108.000], ["M7", 524.880, 129.600], ["M7", 524.880, 151.200], ["M7", 524.880, 172.800], ["M7", 524.880, 194.400], ["M7", 524.880, 216.000], ["M7", 524.880, 237.600], ["M7", 524.880, 259.200],
  ["M7", 514.080, 21.600], ["M7", 514.080, 43.200], ["M7", 514.080, 64.800], ["M7", 514.080, 86.400], ["M7", 514.080, 108.000], ["M7", 514.080, 129.600], ["M7", 514.080, 151.200], ["M7", 514.080, 172.800],
  ["M7", 514.080, 194.400], ["M7", 514.080, 216.000], ["M7", 514.080, 237.600], ["M7", 514.080, 259.200], ["M7", 503.280, 21.600], ["M7", 503.280, 43.200], ["M7", 503.280, 64.800], ["M7", 503.280, 86.400],
  ["M7", 503.280, 108.000], ["M7", 503.280, 129.600], ["M7", 503.280, 151.200], ["M7", 503.280, 172.800], ["M7", 503.280, 194.400], ["M7", 503.280, 216.000], ["M7", 503.280, 237.600], ["M7", 503.280, 259.200],
  ["M7", 492.480, 21.600], ["M7", 492.480, 43.200], ["M7", 492.480, 64.800], ["M7", 492.480, 86.400], ["M7", 492.480, 108.000], ["M7", 492.480, 129.600], ["M7", 492.480, 151.200], ["M7", 492.480, 172.800],
  ["M7", 492.480, 194.400], ["M7", 492.480, 216.000], ["M7", 492.480, 237.600], ["M7", 492.480, 259.200], ["M7", 481.680, 21.600], ["M7", 481.680, 43.200], ["M7", 481.680, 64.800], ["M7", 481.680, 86.400],
  ["M7", 481.680, 108.000], ["M7", 481.680, 129.600], ["M7", 481.680, 151.200], ["M7", 481.680, 172.800], ["M7", 481.680, 194.400], ["M7", 481.680, 216.000], ["M7", 481.680, 237.600], ["M7", 481.680, 259.200],
  ["M7", 470.880, 21.600], ["M7", 470.880, 43.200], ["M7", 470.880, 64.800], ["M7", 470.880, 86.400], ["M7", 470.880, 108.000], ["M7", 470.880, 129.600], ["M7", 470.880, 151.200], ["M7", 470.880, 172.800],
  ["M7", 470.880, 194.400], ["M7", 470.880, 216.000], ["M7", 470.880, 237.600], ["M7", 470.880, 259.200], ["M7", 460.080, 21.600], ["M7", 460.080, 43.200], ["M7", 460.080, 64.800], ["M7", 460.080, 86.400],
  ["M7", 460.080, 108.000], ["M7", 460.080, 129.600], ["M7", 460.080, 151.200], ["M7", 460.080, 172.800], ["M7", 460.080, 194.400], ["M7", 460.080, 216.000], ["M7", 460.080, 237.600], ["M7", 460.080, 259.200],
  ["M7", 449.280, 21.600], ["M7", 449.280, 43.200], ["M7", 449.280, 64.800], ["M7", 449.280, 86.400], ["M7", 449.280, 108.000], ["M7", 449.280, 129.600], ["M7", 449.280, 151.200], ["M7", 449.280, 172.800],
  ["M7", 449.280, 194.400], ["M7", 449.280, 216.000], ["M7", 449.280, 237.600], ["M7", 449.280, 259.200], ["M7", 438.480, 21.600], ["M7", 438.480, 43.200], ["M7", 438.480, 64.800], ["M7", 438.480, 86.400],
  ["M7", 438.480, 108.000], ["M7", 438.480, 129.600], ["M7", 438.480, 151.200], ["M7", 438.480, 172.800], ["M7", 438.480, 194.400], ["M7", 438.480, 216.000], ["M7", 438.480, 237.600], ["M7", 438.480, 259.200],
  ["M7", 427.680, 21.600], ["M7", 427.680, 43.200], ["M7", 427.680, 64.800], ["M7", 427.680, 86.400], ["M7", 427.680, 108.000], ["M7", 427.680, 129.600], ["M7", 427.680, 151.200], ["M7", 427.680, 172.800],
  ["M7", 427.680, 194.400], ["M7", 427.680, 216.000], ["M7", 427.680, 237.600], ["M7", 427.680, 259.200], ["M7", 416.880, 21.600], ["M7", 416.880, 43.200], ["M7", 416.880, 64.800], ["M7", 416.880, 86.400],
  ["M7", 416.880, 108.000], ["M7", 416.880, 129.600], ["M7", 416.880, 151.200], ["M7", 416.880, 172.800], ["M7", 416.880, 194.400], ["M7", 416.880, 216.000], ["M7", 416.880, 237.600], ["M7", 416.880, 259.200],
  ["M7", 406.080, 21.600], ["M7", 406.080, 43.200], ["M7", 406.080, 64.800], ["M7", 406.080, 86.400], ["M7", 406.080, 108.000], ["M7", 406.080, 129.600], ["M7", 406.080, 151.200], ["M7", 406.080, 172.800],
  ["M7", 406.080, 194.400], ["M7", 406.080, 216.000], ["M7", 406.080, 237.600], ["M7", 406.080, 259.200], ["M7", 395.280, 21.600], ["M7", 395.280, 43.200], ["M7", 395.280, 64.800], ["M7", 395.280, 86.400],
  ["M7", 395.280, 108.000], ["M7", 395.280, 129.600], ["M7", 395.280, 151.200], ["M7", 395.280, 172.800], ["M7", 395.280, 194.400], ["M7", 395.280, 216.000], ["M7", 395.280, 237.600], ["M7", 395.280, 259.200],
  ["M7", 384.480, 21.600], ["M7", 384.480, 43.200], ["M7", 384.480, 64.800], ["M7", 384.480, 86.400], ["M7", 384.480, 108.000], ["M7", 384.480, 129.600], ["M7", 384.480, 151.200], ["M7", 384.480, 172.800],
  ["M7", 384.480, 194.400], ["M7", 384.480, 216.000], ["M7", 384.480, 237.600], ["M7", 384.480, 259.200], ["M7", 373.680, 21.600], ["M7", 373.680, 43.200], ["M7", 373.680, 64.800], ["M7", 373.680, 86.400],
  ["M7", 373.680, 108.000], ["M7", 373.680, 129.600], ["M7", 373.680, 151.200], ["M7", 373.680, 172.800], ["M7", 373.680, 194.400], ["M7", 373.680, 216.000], ["M7", 373.680, 237.600], ["M7", 373.680, 259.200],
  ["M7", 362.880, 21.600], ["M7", 362.880, 43.200], ["M7", 362.880, 64.800], ["M7", 362.880, 86.400], ["M7", 362.880, 108.000], ["M7", 362.880, 129.600], ["M7", 362.880, 151.200], ["M7", 362.880, 172.800],
  ["M7", 362.880, 194.400], ["M7", 362.880, 216.000], ["M7", 362.880, 237.600], ["M7", 362.880, 259.200], ["M7", 352.080, 21.600], ["M7", 352.080, 43.200], ["M7", 352.080, 64.800], ["M7", 352.080, 86.400],
  ["M7", 352.080, 108.000], ["M7", 352.080, 129.600], ["M7", 352.080, 151.200], ["M7", 352.080, 172.800], ["M7", 352.080, 194.400], ["M7", 352.080, 216.000], ["M7", 352.080, 237.600], ["M7", 352.080, 259.200],
  ["M7", 341.280, 21.600], ["M7", 341.280, 43.200], ["M7", 341.280, 64.800], ["M7", 341.280, 86.400], ["M7", 341.280, 108.000], ["M7", 341.280, 129.600], ["M7", 341.280, 151.200], ["M7", 341.280, 172.800],
  ["M7", 341.280, 194.400], ["M7", 341.280, 216.000], ["M7", 341.280, 237.600], ["M7", 341.280, 259.200], ["M7", 330.480, 21.600], ["M7", 330.480, 43.200], ["M7", 330.480, 64.800], ["M7", 330.480, 86.400],
  ["M7", 330.480, 108.000], ["M7", 330.480, 129.600], ["M7", 330.480, 151.200], ["M7", 330.480, 172.800], ["M7", 330.480, 194.400], ["M7", 330.480, 216.000], ["M7", 330.480, 237.600], ["M7", 330.480, 259.200],
  ["M7", 319.680, 21.600], ["M7", 319.680, 43.200], ["M7", 319.680, 64.800], ["M7", 319.680, 86.400], ["M7", 319.680, 108.000], ["M7", 319.680, 129.600], ["M7", 319.680, 151.200], ["M7", 319.680, 172.800],
  ["M7", 319.680, 194.400], ["M7", 319.680, 216.000], ["M7", 319.680, 237.600], ["M7", 319.680, 259.200], ["M7", 308.880, 21.600], ["M7", 308.880, 43.200], ["M7", 308.880, 64.800], ["M7", 308.880, 86.400],
  ["M7", 308.880, 108.000], ["M7", 308.880, 129.600], ["M7", 308.880, 151.200], ["M7", 308.880, 172.800], ["M7", 308.880, 194.400], ["M7", 308.880, 216.000], ["M7", 308.880, 237.600], ["M7", 308.880, 259.200],
  ["M7", 298.080, 21.600], ["M7", 298.080, 43.200], ["M7", 298.080, 64.800], ["M7", 298.080, 86.400], ["M7", 298.080, 108.000], ["M7", 298.080, 129.600], ["M7", 298.080, 151.200], ["M7", 298.080, 172.800],
  ["M7", 298.080, 194.400], ["M7", 298.080, 216.000], ["M7", 298.080, 237.600], ["M7", 298.080, 259.200], ["M7", 287.280, 21.600], ["M7", 287.280, 43.200], ["M7", 287.280, 64.800], ["M7", 287.280, 86.400],
  ["M7", 287.280, 108.000], ["M7", 287.280, 129.600], ["M7", 287.280, 151.200], ["M7", 287.280, 172.800], ["M7", 287.280, 194.400], ["M7", 287.280, 216.000], ["M7", 287.280, 237.600], ["M7", 287.280, 259.200],
  ["M7", 276.480, 21.600], ["M7", 276.480, 43.200], ["M7", 276.480, 64.800], ["M7", 276.480, 86.400], ["M7", 276.480, 108.000], ["M7", 276.480, 129.600], ["M7", 276.480, 151.200], ["M7", 276.480, 172.800],
  ["M7", 276.480, 194.400], ["M7", 276.480, 216.000], ["M7", 276.480, 237.600], ["M7", 276.480, 259.200], ["M7", 265.680, 21.600], ["M7", 265.680, 43.200], ["M7", 265.680, 64.800], ["M7", 265.680, 86.400],
  ["M7", 265.680, 108.000], ["M7", 265.680, 129.600], ["M7", 265.680, 151.200], ["M7", 265.680, 172.800], ["M7", 265.680, 194.400], ["M7", 265.680, 216.000], ["M7", 265.680, 237.600], ["M7", 265.680, 259.200],
  ["M7", 254.880, 21.600], ["M7", 254.880, 43.200], ["M7", 254.880, 64.800], ["M7", 254.880, 86.400], ["M7", 254.880, 108.000], ["M7", 254.880, 129.600], ["M7", 254.880, 151.200], ["M7", 254.880, 172.800],
  ["M7", 254.880, 194.400], ["M7", 254.880, 216.000], ["M7", 254.880, 237.600], ["M7", 254.880, 259.200], ["M7", 244.080, 21.600], ["M7", 244.080, 43.200], ["M7", 244.080, 64.800], ["M7", 244.080, 86.400],
  ["M7", 244.080, 108.000], ["M7", 244.080, 129.600], ["M7", 244.080, 151.200], ["M7", 244.080, 172.800], ["M7", 244.080, 194.400], ["M7", 244.080, 216.000], ["M7", 244.080, 237.600], ["M7", 244.080, 259.200],
  ["M7", 233.280, 21.600], ["M7", 233.280, 43.200], ["M7", 233.280, 64.800], ["M7", 233.280, 86.400], ["M7", 233.280, 108.000], ["M7", 233.280, 129.600], ["M7", 233.280, 151.200], ["M7", 233.280, 172.800],
  ["M7", 233.280, 194.400], ["M7", 233.280, 216.000], ["M7", 233.280, 237.600], ["M7", 233.280, 259.200], ["M7", 222.480, 21.600], ["M7", 222.480, 43.200], ["M7", 222.480, 64.800], ["M7", 222.480, 86.400],
  ["M7", 222.480, 108.000], ["M7", 222.480, 129.600], ["M7", 222.480, 151.200], ["M7", 222.480, 172.800], ["M7", 222.480, 194.400], ["M7", 222.480, 216.000], ["M7", 222.480, 237.600], ["M7", 222.480, 259.200],
  ["M7", 211.680, 21.600], ["M7", 211.680, 43.200], ["M7", 211.680, 64.800], ["M7", 211.680, 86.400], ["M7", 211.680, 108.000], ["M7", 211.680, 129.600], ["M7", 211.680, 151.200], ["M7", 211.680, 172.800],
  ["M7", 211.680, 194.400], ["M7", 211.680, 216.000], ["M7", 211.680, 237.600], ["M7", 211.680, 259.200], ["M7", 200.880, 21.600], ["M7", 200.880, 43.200], ["M7", 200.880, 64.800], ["M7", 200.880, 86.400],
  ["M7", 200.880, 108.000], ["M7", 200.880, 129.600], ["M7", 200.880, 151.200], ["M7", 200.880, 172.800], ["M7", 200.880, 194.400], ["M7", 200.880, 216.000], ["M7", 200.880, 237.600], ["M7", 200.880, 259.200],
  ["M7", 190.080, 21.600], ["M7", 190.080, 43.200], ["M7", 190.080, 64.800], ["M7", 190.080, 86.400], ["M7", 190.080, 108.000], ["M7", 190.080, 129.600], ["M7", 190.080, 151.200], ["M7", 190.080, 172.800],
  ["M7", 190.080, 194.400], ["M7", 190.080, 216.000], ["M7", 190.080, 237.600], ["M7", 190.080, 259.200], ["M7", 179.280, 21.600], ["M7", 179.280, 43.200], ["M7", 179.280, 64.800], ["M7", 179.280, 86.400],
  ["M7", 179.280, 108.000], ["M7", 179.280, 129.600], ["M7", 179.280, 151.200], ["M7", 179.280, 172.800], ["M7", 179.280, 194.400], ["M7", 179.280, 216.000], ["M7", 179.280, 237.600], ["M7", 179.280, 259.200],
  ["M7", 168.480, 21.600], ["M7", 168.480, 43.200], ["M7", 168.480, 64.800], ["M7", 168.480, 86.400], ["M7", 168.480, 108.000], ["M7", 168.480, 129.600], ["M7", 168.480, 151.200], ["M7", 168.480, 172.800],
  ["M7", 168.480, 194.400], ["M7", 168.480, 216.000], ["M7", 168.480, 237.600], ["M7", 168.480, 259.200], ["M7", 157.680, 21.600], ["M7", 157.680, 43.200], ["M7", 157.680, 64.800], ["M7", 157.680, 86.400],
  ["M7", 157.680, 108.000], ["M7", 157.680, 129.600], ["M7", 157.680, 151.200], ["M7", 157.680, 172.800], ["M7", 157.680, 194.400], ["M7", 157.680, 216.000], ["M7", 157.680, 237.600], ["M7", 157.680, 259.200],
  ["M7", 146.880, 21.600], ["M7", 146.880, 43.200], ["M7", 146.880, 64.800], ["M7", 146.880, 86.400], ["M7", 146.880, 108.000], ["M7", 146.880, 129.600], ["M7", 146.880, 151.200], ["M7", 146.880, 172.800],
  ["M7", 146.880, 194.400], ["M7", 146.880, 216.000], ["M7", 146.880, 237.600], ["M7", 146.880, 259.200], ["M7", 136.080, 21.600], ["M7", 136.080, 43.200], ["M7", 136.080, 64.800], ["M7", 136.080, 86.400],
  ["M7", 136.080, 108.000], ["M7", 136.080, 129.600], ["M7", 136.080, 151.200], ["M7", 136.080, 172.800], ["M7", 136.080, 194.400], ["M7", 136.080, 216.000], ["M7", 136.080, 237.600], ["M7", 136.080, 259.200],
  ["M7", 125.280, 21.600], ["M7", 125.280, 43.200], ["M7", 125.280, 64.800], ["M7", 125.280, 86.400], ["M7", 125.280, 108.000], ["M7", 125.280, 129.600], ["M7", 125.280, 151.200], ["M7", 125.280, 172.800],
  ["M7", 125.280, 194.400], ["M7", 125.280, 216.000], ["M7", 125.280, 237.600], ["M7", 125.280, 259.200], ["M7", 114.480, 21.600], ["M7", 114.480, 43.200], ["M7", 114.480, 64.800], ["M7", 114.480, 86.400],
  ["M7", 114.480, 108.000], ["M7", 114.480, 129.600], ["M7", 114.480, 151.200], ["M7", 114.480, 172.800], ["M7", 114.480, 194.400], ["M7", 114.480, 216.000], ["M7", 114.480, 237.600], ["M7", 114.480, 259.200],
  ["M7", 103.680, 21.600], ["M7", 103.680, 43.200], ["M7", 103.680, 64.800], ["M7", 103.680, 86.400], ["M7", 103.680, 108.000], ["M7", 103.680, 129.600], ["M7", 103.680, 151.200], ["M7", 103.680, 172.800],
  ["M7", 103.680, 194.400], ["M7", 103.680, 216.000], ["M7", 103.680, 237.600], ["M7", 103.680, 259.200], ["M7", 92.880, 21.600], ["M7", 92.880, 43.200], ["M7", 92.880, 64.800], ["M7", 92.880, 86.400],
  ["M7", 92.880, 108.000], ["M7", 92.880, 129.600], ["M7", 92.880, 151.200], ["M7", 92.880, 172.800], ["M7", 92.880, 194.400], ["M7", 92.880, 216.000], ["M7", 92.880, 237.600], ["M7", 92.880, 259.200],
  ["M7", 82.080, 21.600], ["M7", 82.080, 43.200], ["M7", 82.080, 64.800], ["M7", 82.080, 86.400], ["M7", 82.080, 108.000], ["M7", 82.080, 129.600], ["M7", 82.080, 151.200], ["M7", 82.080, 172.800],
  ["M7", 82.080, 194.400], ["M7", 82.080, 216.000], ["M7", 82.080, 237.600], ["M7", 82.080, 259.200], ["M7", 71.280, 21.600], ["M7", 71.280, 43.200], ["M7", 71.280, 64.800], ["M7", 71.280, 86.400],
  ["M7", 71.280, 108.000], ["M7", 71.280, 129.600], ["M7", 71.280, 151.200], ["M7", 71.280, 172.800], ["M7", 71.280, 194.400], ["M7", 71.280, 216.000], ["M7", 71.280, 237.600], ["M7", 71.280, 259.200],
  ["M7", 60.480, 21.600], ["M7", 60.480, 43.200], ["M7", 60.480, 64.800], ["M7", 60.480, 86.400], ["M7", 60.480, 108.000], ["M7", 60.480, 129.600], ["M7", 60.480, 151.200], ["M7", 60.480, 172.800],
  ["M7", 60.480, 194.400], ["M7", 60.480, 216.000], ["M7", 60.480, 237.600], ["M7", 60.480, 259.200], ["M7", 49.680, 21.600], ["M7", 49.680, 43.200], ["M7", 49.680, 64.800], ["M7", 49.680, 86.400],
  ["M7", 49.680, 108.000], ["M7", 49.680, 129.600], ["M7", 49.680, 151.200], ["M7", 49.680, 172.800], ["M7", 49.680, 194.400], ["M7", 49.680, 216.000], ["M7", 49.680, 237.600], ["M7", 49.680, 259.200],
  ["M7", 38.880, 21.600], ["M7", 38.880, 43.200], ["M7", 38.880, 64.800], ["M7", 38.880, 86.400], ["M7", 38.880, 108.000], ["M7", 38.880, 129.600], ["M7", 38.880, 151.200], ["M7", 38.880, 172.800],
  ["M7", 38.880, 194.400], ["M7", 38.880, 216.000], ["M7", 38.880, 237.600], ["M7", 38.880, 259.200], ["M7", 28.080, 21.600], ["M7", 28.080, 43.200], ["M7", 28.080, 64.800], ["M7", 28.080, 86.400],
  ["M7", 28.080, 108.000], ["M7", 28.080, 129.600], ["M7", 28.080, 151.200], ["M7", 28.080, 172.800], ["M7", 28.080, 194.400], ["M7", 28.080, 216.000], ["M7", 28.080, 237.600], ["M7", 28.080, 259.200],
  ["M7", 17.280, 21.600], ["M7", 17.280, 43.200], ["M7", 17.280, 64.800], ["M7", 17.280, 86.400], ["M7", 17.280, 108.000], ["M7", 17.280, 129.600], ["M7", 17.280, 151.200], ["M7", 17.280, 172.800],
  ["M7", 17.280, 194.400], ["M7", 17.280, 216.000], ["M7", 17.280, 237.600], ["M7", 17.280, 259.200], ["M7", 6.480, 21.600], ["M7", 6.480, 43.200], ["M7", 6.480, 64.800], ["M7", 6.480, 86.400],
  ["M7", 6.480, 108.000], ["M7", 6.480, 129.600], ["M7", 6.480, 151.200], ["M7", 6.480, 172.800], ["M7", 6.480, 194.400], ["M7", 6.480, 216.000], ["M7", 6.480, 237.600], ["M7", 6.480, 259.200]
]
