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

The routed partition (45.36 x 162 um, run cagg_port-06b). Its placement is in
doc/images/cagg_port_placed.png, and the placed top (559.9 x 280.8 um, run
cagg-04) in doc/images/cagg_placed.png.

## Status

The design is not signed off. The partition has been routed to GDS, mended by
a scripted ECO and run through the full sign-off (SIGNOFF OPEN, four checks
open). The top has been
placed; its clock tree, routing and full sign-off have not been run. The
figures below come from the runs named, on the commits named; `runs/` has a
record of each. A run of `.ci/run` from a clean checkout of 65556e7 passed its
12 steps in 33 minutes.

| target | limit | measured | run (commit) |
|---|---|---|---|
| bench, all runs | pass | 11 of 11 runs pass | signoff bench in .ci/run (65556e7) |
| release rate, backlog drain | at most 3,000 core cycles per 1,000 frames | 2,998 (one port alone 2,921) | signoff bench in .ci/run (65556e7) |
| drops at line rate, 64-byte frames | 0 | 0 | signoff bench in .ci/run (65556e7) |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | signoff mutants in .ci/run (65556e7) |
| protocol models | no error, under 5 min each | release 11.7 M states, liveness 4.5 M, duplicate pipeline 0.27 M: all pass | make model (194ebe0) |
| partition instances | about 22,000 | 22,845 placed (21,693 after synthesis), RULES = 4 | cagg_port-04 (d04c0dc) |
| partition utilization | 55% | 54.1% placed, 58.4% routed, on 45.36 x 162 um | cagg_port-04, cagg_port-06b (f0af24c) |
| partition setup, SS | met | core_clk +25.4 ps, rx_clk +1,053.8 ps routed | cagg_port-06b (f0af24c) |
| partition hold, func | met, 15 ps margin at FF | +33.7 / +23.9 / +15.0 ps at SS / TT / FF after the ECO | cagg_port-07 (cf1a476) |
| partition hold, shift | met | +33.7 / +20.2 / +11.5 ps after the ECO (-7.9 ps at SS before) | cagg_port-07 (cf1a476) |
| partition clock trees, SS | rx_clk 350 ps, skew 80 ps; core_clk share of 600 ps, skew 100 ps | rx_clk 336.3 ps, skew 31.9 ps; core_clk 291.6 ps, skew 30.5 ps; register files 47 to 57 ps early | cagg_port-06b (f0af24c) |
| partition hold buffers | under 8% of cell area | 4.11% | cagg_port-06b (f0af24c) |
| partition DRC, IR drop | clean, 1% | 0 markers judged, 0.19% | cagg_port-06b (f0af24c) |
| partition full sign-off | SIGNOFF PASS | SIGNOFF OPEN after the ECO: 24 checks pass, 4 in signoff/pending | signoff, cagg_port-07 (cf1a476) |
| top instances | about 17,000 | 126,171 placed (99,194 after synthesis) | cagg-04 (d6f027f) |
| top placed setup, SS | within about 5% (about -43 ps on core_clk) | core_clk -172.7 ps (1,084 endpoints) on the current RTL, -145.2 ps (411) on that of 0095d81; rx clocks +1,141 ps, ts_clk +1,952 ps, cfg_clk +4,493 ps: **open** | cagg-05 (b553145), cagg-04 (d6f027f) |
| SLVT share | at most 35% | partition 3.7%, top 2.0% | cagg_port-06b, cagg-04 |
| scan chains | partition 4, every chain under 1,500 flops | partition 4 of 996 or 997 flops; top 16 of 1,226 to 1,237 | cagg_port-06b, cagg-04 (d6f027f) |
| scan shift simulation | every chain | partition: 4 chains pass on the placed and on the routed netlist; top not run | make scan-shift-port (5673da0) |
| four-state reset run | no control output unknown | top 71 and partition 6 outputs known after reset | make four-state in .ci/run (65556e7) |
| early sign-off | pass | both levels SIGNOFF PARTIAL with lock, sdc, constrained, exceptions passing | .ci/run (65556e7) |
| top clock trees, routing, hold, IR drop, DRC, LVS, full sign-off | SIGNOFF PASS | not run | |

Open items:

- The top misses placed setup on `core_clk` by 145 ps (run cagg-04, RTL of
  0095d81). `axi_wready` has 370 ps after its input budget to enable 256 W data
  flops spread along 120 um of AXI pins. Since then (026063d) the W data comes
  from two registers taken in turn behind a registered select, and the packer's
  head and half-word selects are registered a cycle ahead. The placement of that
  RTL (run cagg-05) is worse, -172.7 ps over 1,084 endpoints: the miss moved to
  the output side, where the one select register (synthesis merges its
  per-slice copies) drives 256 output muxes along the pins within the 430 ps
  output budget.
- The top holds far more logic than planned: 99,194 cells after synthesis
  against 17,000 (the limit's 34,000 planned cells allow 51,000). The eight
  queues take about 36,000 cells and 8,900 flops, and the merge about 19,000
  (28 pairwise 64-bit compares). The sign-off's size check will fail until this
  is reduced.
- The east column is used only along its west side, so the top's floorplan can
  be narrowed.
- The partition's sign-off misses, each in signoff/pending with its figure:
  the reset synchronizer's first stage also feeding its done flag, registers
  that synthesis merged and the RTL check cannot match, gate simulation (an
  assertion of `cagg_queue` fires before reset from a random start), and the
  record row. The ECO (`make eco-port`) closed the shift hold miss and the
  unbuffered scan ports; the abstract views have not been written again from
  its database.
- Hold at the top is not repaired before the clock tree (-13.8 ps at FF).
- Flat timing of the whole hierarchy, the clock report at the top and the top's
  scan shift wait for a routed top; their scripts have been run only on the
  partition and on placed databases.
- Frames of 65 to 69 bytes at line rate on all eight ports need up to 0.4% more
  than the read path gives (interface specification, section Throughput).
- A frame that starts within 8 receive cycles after its clock restarts carries the
  stamp from before the stop (interface specification, section Time input).
- The protocol model keeps two rules that the design does not: records left in a
  port's FIFO at its reset can come out late (Lemvig-CAGG protocol models).
- The bench cannot show the 134 ms ageing of duplicate-table entries; the
  duplicate-pipeline model covers it.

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

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench and mutant checks of the sign-off, the flow of `cagg_port` through
placement with its checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, the early sign-off of both levels, the
floorplan check, the four-state reset run, the scan shift of the placed
partition, and the failing cases of the project's own checks (each must be seen
to fail).

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks of the top |
| `make place` | both levels through placement (partition views are written for the top) |
| `make cts-port`, `grt-port`, `route-port`, `final-port` | the partition's clock tree, global and detailed routing, and GDS |
| `make eco-port` | the ECO on the routed partition (scan port buffers, hold) |
| `make views-port` | the partition's LEF and one Liberty view a corner, from the routed database |
| `make ci-flow` | the partition from a clean folder through placement, with its checks |
| `make early` | `signoff run --early` of both levels |
| `make check-floorplan` | utilization, channels, outline, pin sides, macro orientation, chains, layers |
| `make four-state` | Icarus runs of both levels from unknown state, control outputs after reset |
| `make scan-shift-port` | shift through every chain of the placed partition netlist |
| `make reports` | hold-buffer and SLVT shares, clock insertion and skew, floorplan, flat timing |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if missing) |
| `make images` | the placement pictures in doc/images |

The full sign-off of the partition is `signoff run signoff/cagg_port.toml` on
the routed database (after `make final-port`); the items it still misses are in
signoff/pending.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and Rumur
for `make model`. Build results go to `build/`, which is never committed.
