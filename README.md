# Lemvig-CAGG

Lemvig-CAGG is the eight-port time-ordered capture aggregator of an 8x25GbE
capture adapter. Each receive port stamps its frames from a PTP-disciplined time
base, matches them against masked field rules, truncates them to a snap length and
signs their first 64 bytes with CRC-32. The top merges the eight ports into one
stream in timestamp order, drops or flags duplicates, packs the frames into 2 KB
blocks and writes them to a ring in host memory over a 256-bit AXI4 write port.
It is built in ASAP7 at 1.171875 GHz as two levels: the port partition `cagg_port`,
hardened once and placed eight times, and the top `cagg`.

<img src="doc/images/cagg_port_routed.png" alt="routed partition" width="120">

The routed partition after its ECO (45.36 x 162 um, run cagg_port-08). Its
placement is in doc/images/cagg_port_placed.png, and the placed top (559.9 x
280.8 um, run cagg-06) in doc/images/cagg_placed.png.

## Status

The design is not signed off. The partition has been routed to GDS on the
current RTL, mended by a scripted ECO and run through the full sign-off: SIGNOFF
OPEN, with every miss in signoff/pending. The top meets its placed setup target
on every clock; its clock tree has been built in trial runs, and its routing
and full sign-off have not been run. The figures below come from the runs
named, on the commits named; `runs/` has a record of each. A run of `.ci/run`
from a clean checkout of 7ccad11 passed its 13 steps in 32 minutes.

| target | limit | measured | run (commit) |
|---|---|---|---|
| bench, all runs | pass | 24 of 24 items pass | signoff bench in .ci/run (7ccad11) |
| release rate, backlog drain | at most 3,000 core cycles per 1,000 frames | 2,998 (one port alone 2,921) | signoff bench in .ci/run (7ccad11) |
| drops at line rate, 64-byte frames | 0 | 0 | signoff bench in .ci/run (7ccad11) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | signoff mutants in .ci/run (7ccad11) |
| coverage | 90% of lines and of branches | 98.4% of lines, 97.9% of branches | signoff coverage in .ci/run (7ccad11) |
| protocol models | no error, under 5 min each | release 11.7 M states, liveness 4.5 M, duplicate pipeline 0.27 M: all pass | make model (194ebe0) |
| partition instances | about 22,000 | 23,043 placed (21,949 after synthesis), RULES = 4 | cagg_port-08 (1096098) |
| partition utilization | 55% | 54.2% placed, 59.0% routed, on 45.36 x 162 um | cagg_port-08 (1096098) |
| partition setup, SS | met | core_clk +41.2 ps placed, +5.7 ps routed after the ECO; rx_clk +1,185 ps placed | cagg_port-08 (1096098) |
| partition hold, FF | met | func +11.1 ps, shift +6.7 ps after the ECO | cagg_port-08, signoff (60418b6) |
| partition clock trees, SS | rx_clk 350 ps, skew 80 ps; core_clk share of 600 ps | latency 344 ps, skew 95.8 ps (as the sign-off measures it) | cagg_port-08, signoff (60418b6) |
| partition DRC, LVS, IR drop | clean, clean, 1% | 0, clean, 0.21% | cagg_port-08, signoff (60418b6) |
| partition full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass; reset synchronizer crossing, RTL register matching, slew at FF (7 pins, 0.3223 ns) and the record in signoff/pending | cagg_port-08, signoff (60418b6) |
| top instances | about 17,000 | 123,623 placed (96,553 after synthesis) | cagg-06 (11706a7) |
| top placed setup, SS | within about 5% (about -43 ps on core_clk) | core_clk +1.1 ps, rx clocks +1,140 ps, ts_clk +1,945 ps, cfg_clk +4,465 ps | cagg-06 (11706a7) |
| SLVT share | at most 35% | partition 3.3% placed, top 1.8% placed | cagg_port-08, cagg-06 |
| scan chains | partition 4, every chain under 1,500 flops | partition 4 of 996 or 997 flops; top 16 of 1,239 to 1,241 | cagg_port-08, cagg-06 |
| scan shift simulation | every chain | partition: 4 chains pass with the shift SDC's hold exceptions held at X; top: 48 chains pass through the partitions (placed top) | make scan-shift-port, make scan-shift-top (d98b5cf) |
| four-state reset run | no control output unknown | top 71 and partition 6 outputs known after reset | make four-state in .ci/run (7ccad11) |
| early sign-off | pass | both levels SIGNOFF PARTIAL with lock, sdc, constrained, exceptions passing | .ci/run (7ccad11) |
| top logic checks | pass | structure 7 of 7, crossings 14 of 14, rtl 6 of 6 on the placed top | signoff --only (4740654) |
| top clock trees | core_clk 600 ps, skew 100 ps; rx_clk 350 ps, skew 80 ps | core_clk 597 ps, spread 177 ps; rx clocks 338 to 341 ps, spread 61 ps; after repair setup -27.1 ps, hold -136.2 ps | cagg-07, trial cts4 (74d6738) |
| top routing, IR drop, DRC, LVS, full sign-off | SIGNOFF PASS | not run | |

Open items:

- The top's clock tree is not done. In its trial runs (cagg-07) core_clk came
  out at 597 ps mean insertion with its registers spread over 177 ps at SS,
  against 100 ps of skew allowed, and setup after the tree ended at -27.1 ps.
  The receive clocks were built to 338 to 339 ps with 61 ps of spread. The
  partitions' clock pins are tapped ahead by their own insertion, two of them
  (u_port0, u_port1) later than wanted. Routing, the top's IR drop, flat timing
  of the routed hierarchy and the top's full sign-off follow the tree.
- The top holds far more logic than planned: 96,553 cells after synthesis
  against 17,000 (the limit's 34,000 planned cells allow 51,000). The eight
  queues take about 36,000 cells and the merge about 19,000 (28 pairwise
  64-bit compares). The sign-off's size check will fail until this is reduced.
- The east column is used mostly along its west side, so the top's floorplan
  can be narrowed.
- The partition's sign-off misses (signoff/pending): the reset synchronizer's
  applied flag is cleared by the raw reset and feeds the done flag, so the
  crossing check takes it as a first stage; registers that synthesis merged
  and the RTL check cannot match; and 7 pins 3 ps over the slew limit at FF
  after the ECO.
- The shift SDC's hold exceptions are shown safe by the scan shift runs, which
  hold every input and pin they name at X; the partition's own exceptions are
  applied only in the partition run.
- Frames of 65 to 69 bytes at line rate on all eight ports need up to 0.4% more
  than the read path gives (interface specification, section Throughput).
- A frame that starts within 8 receive cycles after its clock restarts carries the
  stamp from before the stop (interface specification, section Time input).
- The protocol model keeps two rules that the design does not: records left in a
  port's FIFO at its reset can come out late (Lemvig-CAGG protocol models).
- The bench cannot show the 134 ms ageing of duplicate-table entries; the
  duplicate-pipeline model covers it.
- Mutant survivors with no better test yet: among them a new one since
  7ccad11, bit 2 of the register port's target inverted where it picks the
  request toggle that an acknowledge answers (cagg_regs), and the merge's
  idle-advance and compare-tree survivors listed in the CI log.

## Documents

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | interface specification: ports, registers, resets, host memory format |
| [doc/plan.rst](doc/plan.rst) | implementation plan: sizes and margins derived, floorplan, clocks |
| [doc/design_review.rst](doc/design_review.rst) | design-review table: failing cases, fixes, covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench, reference model and run list |
| [doc/models.rst](doc/models.rst) | Murphi models of the release protocol and the duplicate pipeline |
| [runs/](runs/) | run table (`runs/runs.csv`) and a record of each run that decided something |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, and simulation models of the macros (tb/models) |
| model/ | reference model (`cagg_model.sv`) and the Murphi models (model/murphi) |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | OpenROAD-flow-scripts settings and hook scripts per level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions read by the sign-off |
| tests/cases/ | inputs that the project's own checks use |

## Building and testing

The test command is `bash .ci/run`, which runs the steps of `make ci`: the
lock, design, bench, mutant and coverage checks of the sign-off, the flow of
`cagg_port` through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the early
sign-off of both levels, the floorplan check, the four-state reset run, the
scan shift of the placed partition, and the failing cases of the project's own
checks (each must be seen to fail).

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks of the top |
| `make place` | both levels through placement (partition views are written for the top) |
| `make cts-port`, `grt-port`, `route-port`, `final-port` | the partition's clock tree, global and detailed routing, and GDS |
| `make eco-port` | the ECO on the routed partition (scan port buffers, hold, neighbouring nets rerouted) |
| `make views-port` | the partition's LEF and one Liberty view a corner, from the database after the ECO |
| `make cts-top`, `grt-top`, `route-top`, `final-top` | the same stages for the top |
| `make ci-flow` | the partition from a clean folder through placement, with its checks |
| `make early` | `signoff run --early` of both levels |
| `make check-floorplan` | utilization, channels, outline, pin sides, macro orientation, chains, layers |
| `make four-state` | Icarus runs of both levels from unknown state, control outputs after reset |
| `make scan-shift-port` | shift through every chain of the placed partition netlist, hold exceptions at X |
| `make scan-shift-top` | the same through the top and its partitions (about 25 minutes) |
| `make reports` | hold-buffer and SLVT shares, clock insertion and skew, floorplan, flat timing |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if missing) |
| `make images` | the placement pictures in doc/images |

The full sign-off of the partition is `signoff run signoff/cagg_port.toml` on
the database after the ECO (`make eco-port`); the items it still misses are in
signoff/pending. The top's configuration is ready for its routed database.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and Rumur
for `make model`. Build results go to `build/`, which is never committed.
