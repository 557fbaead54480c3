# Lemvig-CAGG

Lemvig-CAGG is the eight-port time-ordered capture aggregator of an 8x25GbE
capture adapter. Each receive port stamps its frames from a PTP-disciplined time
base, matches them against masked field rules, truncates them to a snap length and
signs their first 64 bytes with CRC-32. The top merges the eight ports into one
stream in timestamp order, drops or flags duplicates, packs the frames into 2 KB
blocks and writes them to a ring in host memory over a 256-bit AXI4 write port.
It is built in ASAP7 at 1.171875 GHz as two levels: the port partition `cagg_port`,
hardened once and placed eight times, and the top `cagg` (559.9 x 280.8 um).

<img src="doc/images/cagg_routed.png" alt="routed top, first pass" width="450">

The routed top of the first pass (run cagg-10, not clean; supplies and fill
hidden). The routed partition is doc/images/cagg_port_routed.png
(cagg_port-15), and the placed top doc/images/cagg_placed.png (cagg-28 after
its tree, with the merge's rows).

## Status

The partition signs off on the present RTL and flow: cagg_port-15 ended
SIGNOFF PASS in all 27 checks (the files of commit 686a54b), and
runs/signoff.csv holds its figures. The top is not signed off. Its only routed
database is the first pass (cagg-10), whose full sign-off run ends SIGNOFF
OPEN with every open check in signoff/pending. The RTL last changed at
6a52f7b, where a port keeps read data that it has acknowledged through its
receive reset. That change lies inside the partition. The top's own RTL is
unchanged. Only cagg-28 (through the tree), cagg-29 (its clock route and
global route) and cagg-30 (the repair after it) ran the present floorplan on
cagg_port-15's views; cagg-31 ran a wider spine (dced905) into its third
detailed-route iteration, and it was taken back. Every other top run below
used earlier partition views (cagg-27 those of cagg_port-14), so the top's
detailed route and sign-off need a new run on the present views.

Closed: the partition's full sign-off and every one of its own reports (clock
windows, flat timing, hold buffers, SLVT, floorplan), the top's size against
the corrected plan, the top's levels and goals checks, the bench, coverage and
mutant bars, the protocol models, the four-state reset runs, and the scan
shift through every chain of both levels.

Open, with the best figure and what limits it:

- The top's clock tree on its routes. The clock nets are routed first,
  alone, and the global route of the other nets keeps their wires
  (d9604db, cagg-29): on cagg-28's tree, core_clk skew on the extracted clock
  wires is 74.2 ps at SS and 78.3 ps at FF (among the signal nets, cagg-28:
  260.8 and 250.3 ps), and the global route has no overflow (cagg-28: 342).
  The window with the partitions' and SRAMs' registers still misses 100 ps
  (143.2 ps at SS, 133.0 ps at FF): a partition's own registers spread
  98.7 ps behind its pin, and the partitions' clock pins spread 40 ps. The
  sign-off's port skew (the AXI port registers within 43 ps of the mean)
  has not been read on these routes.
- The top's timing on its global routes. The repair keeps the routed clock
  nets out of its incremental routes (9b74fa2, cagg-30): on cagg-29's routes
  it ends at setup -89.65 ps (TNS -1.45 ns) and hold +10.65 ps, with 935
  design-repair and 721 hold buffers.
- The top's detailed route. On cagg-30's routes the route left 93,244,
  25,806, 19,460, 13,608 and 12,162 violations after iterations 0 to 4
  (12 threads, 31.4 GB), and was stopped in iteration 5 as it no longer
  converged. Most of what was left lies where the queue band's buses turn
  into the east column (x 380 to 500 um, y 160 to 245 um), where cells stand
  at up to 97.8% in 10.8 um bins. That corner has no spare tracks
  (cagg-31): with a margin of 0.10 on M5 to M7 and 0.15 on M4 the global
  route overflows 288 there, and the repair ends 100 ps worse in setup.
  Every net between the band or the partitions and the column (2,400 on
  cagg-28's placement) crosses the line east of partition 7 and queue 7,
  where M2 and M4 pass only in 32.6 um of strips outside the macros
  (`make report-regions-top`). A spine of 15.12 um, taken from the north
  strip, lowered the global route's overflow on the placement and its wire,
  but drew cells to the spine's east end: its detailed route was worse
  (cagg-31), and the floorplan stays as it was. What the corner needs, fewer
  nets across that line or more room for their turns, is not settled.
- Top clocks, electrical, routing, DRC and LVS: cagg-10's figures stand in
  signoff/pending until a clean route replaces them.
- `make signoff` has not run from a clean checkout in one go. Its steps add up
  to more than a working session (see below).

## Results

Each figure names its run and commit; `runs/` has a record of each run, and
runs/history.rst the figures of earlier runs that no longer stand.

| target | limit | measured | run (commit) |
|---|---|---|---|
| bench, all runs | pass | 24 of 24 items pass | signoff --only lock,design,bench,mutants,coverage (8ba43be) |
| release rate, backlog drain | at most 3,000 core cycles per 1,000 frames | 2,998 (one port alone 2,921) | the same run (8ba43be) |
| drops at line rate, 64-byte frames | 0 | 0 | the same run (8ba43be) |
| mutants caught | 85% of 30, 70% of 20 | top 26 of 30, 19 of 20; partition 30 of 30, 19 of 20 | top: the same run (8ba43be); partition: cagg_port-15 sign-off (686a54b) |
| coverage | 90% of lines and branches | top 98.6% of lines, 98.0% of branches; partition 96.7% and 95.8% | top: the same run (8ba43be); partition: cagg_port-15 sign-off (686a54b) |
| protocol models | no error, under 5 min each | all pass | make model (194ebe0) |
| partition full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | cagg_port-15 (686a54b) |
| partition setup / hold | met | +51.2 ps at SS; +13.9 ps func, +6.1 ps shift at FF (sign-off: +51.2 / +6.1 ps) | make flat-timing-port on cagg_port-15 |
| partition routing, LVS, DRC, IR | clean, 1% | clean, 0 judged markers, 0.26% | cagg_port-15 sign-off |
| partition utilization | 55% | 54.1% placed, 59.1% routed | make report-floorplan-port on cagg_port-15's placed and routed databases |
| partition clock window with read clocks | 100 ps at SS | 90.5 / 78.7 / 72.8 ps at SS / TT / FF | make report-clocks-port on cagg_port-15 |
| `rx_clk` insertion and skew from the partition pin | 350 ps at SS, skew 80 ps | partition: 340.5 ps at SS, skew 27.6 / 17.4 / 14.5 ps at SS / TT / FF (window with the FIFO write clocks 63.5 ps at SS); top: each `rxN_clk` window with its partition 87.3 to 94.1 ps at SS (MISS) | make report-clocks-port on cagg_port-15; report-clocks-top on cagg-10's routed top |
| partition clock slew at TT | 60 ps | passes | cagg_port-15 sign-off |
| top size | at most 264,000 (176,000 planned) | 88,082 cells | signoff --only size (2f3be52) |
| outline | 160,000 um² top, 7,350 um² partition | 157,212 um², 7,348 um² | flow/cagg/plan.tcl, flow/cagg_port/config.mk |
| hold buffers | 8% (partition), 10% (top) of cell area | 5.23%; top 5.76% after the repair on the global routes (13,477 buffers, 81.1% of them on scan links), 5.62% routed in the first pass | make report-hold-port on cagg_port-15; report-hold-top on cagg-30's global route (9b74fa2) and on cagg-10 (1975668) |
| SLVT share | at most 35% | partition 2.81%; top 3.54% after the repair on the global routes | make report-cells-port on cagg_port-15; report-cells-top on cagg-30's global route (9b74fa2) |
| top setup after the tree | met | -89.1 ps at SS (a register-port read data flop, 7 endpoints); hold -114.7 ps, 10,245 hold buffers | cagg-28 (17eedba, cagg_port-15's views) |
| top core_clk skew | 100 ps at SS, TT, FF | after the tree 88.3 / 87.9 / 97.2 ps, window with the macros 121.6 / 131.0 / 142.5 ps (MISS); on the clock nets' own detailed routes 74.2 / 76.8 / 78.3 ps, window with the macros 143.2 / 132.1 / 133.0 ps (MISS) | make report-clocks-top on cagg-28's tree; report_clocks.tcl on cagg-29's clock routes with their extracted SPEF (d9604db) |
| top global route | no overflow, timing near | no overflow before the repair; setup -338.2 ps before it, -89.65 ps (TNS -1.45 ns) after it; hold +10.65 ps | cagg-29 (clock nets routed first, d9604db); repair cagg-30 (9b74fa2) |
| top global route on the placement | (a probe) | with M4 derated by 0.15 and M5 to M7 by 0.10: 3,499 overflow; 2,518 with a spine of 15.12 um; with the flow's derating, 707 with the merge's rows and 1,471 without | the stage's probe on cagg-28's and cagg-31's placements; make grt-probe-top on cagg-25 (dc5c60e) and cagg-23 |
| top detailed route | clean | 12,162 violations after iteration 4 on cagg-30's routes (stopped in iteration 5, not converging); with a spine of 15.12 um, 117,752 and 41,095 after iterations 0 and 1 (cagg-30: 93,244 and 25,806); 118,247 after iteration 0 on cagg-29's routes; 109,585 on cagg-27's routes; 70,583 and 17,058 after iterations 0 and 1 on cagg-14's routes, 57,971 and 11,589 with half the M5 straps | cagg-30 (9b74fa2); cagg-31 (dced905, reverted); cagg-29 (d9604db); cagg-27 (64071cb); cagg-18; cagg-20 (34c0953 grid) |
| top full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 pass, the rest in signoff/pending | cagg-10 (48058b0) |
| scan shift simulation | every chain | partition 4 chains, top 48 chains (routed) | make scan-shift-port-routed on cagg_port-15, scan-shift-top-routed on cagg-10 |
| four-state reset run | no control output unknown | top 71 and partition 6 outputs known | make four-state (3053e6d) |

## Documents

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | interface specification: ports, registers, resets, host memory format |
| [doc/plan.rst](doc/plan.rst) | implementation plan: sizes and margins derived, floorplan, clocks |
| [doc/design_review.rst](doc/design_review.rst) | design-review table: failing cases, fixes, covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench, reference model and run list |
| [doc/models.rst](doc/models.rst) | Murphi models of the release protocol and the duplicate pipeline |
| [doc/integration.rst](doc/integration.rst) | integration notes: pin plan, clock pins and insertion, port budgets, resets, scan, supplies, the partition's placements, known limits |
| [runs/](runs/) | run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`), a record of each run that decided something, and the earlier status of this README (`runs/history.rst`) |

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
scan shift of the placed partition, the stage fingerprint self-test, and the
failing cases of the project's own checks (each must be seen to fail). A run
from a clean checkout of 97093dc with an empty HOME passed its 15 steps in 21
minutes (NUM_CORES=12).

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks of the top |
| `make place` | both levels through placement (partition views are written for the top) |
| `make cts-port`, `grt-port`, `route-port`, `final-port` | the partition's clock tree, global and detailed routing, and GDS |
| `make eco-port` | the ECO on the routed partition (scan port buffers, hold, neighbouring nets rerouted); PORT_ECO_SECOND_ROUND=1 adds a second round from its extracted result |
| `make views-port` | the partition's LEF and one Liberty view a corner, from the database after the ECO |
| `make cts-top`, `grt-top`, `route-top`, `final-top` | the same stages for the top; `grt-top` routes the clock nets first and alone (5_0_clock_routed.odb), then the other nets around them, and repairs in a session of its own; `route-top` runs the router's 64 iterations (TOP_ROUTE_ITERATIONS=0 for the first alone) |
| `make grt-repair-top` | the repair after the top's global route alone, on the routes that `grt-top` saved before its repair |
| `make grt-probe-top` | a global route with five extra rounds on the placed top (PROBE_STAGE=4_cts: on its clock tree), to judge a placement; writes only its log and congestion report |
| `make ci-flow` | the partition from a clean folder through placement, with its checks |
| `make early` | `signoff run --early` of both levels |
| `make check-floorplan` | utilization, channels, outline, pin sides, macro orientation, chains, layers |
| `make four-state` | Icarus runs of both levels from unknown state, control outputs after reset |
| `make scan-shift-port` | shift through every chain of the placed partition netlist, hold exceptions at X |
| `make scan-shift-top` | the same through the top and its partitions (about 25 minutes) |
| `make reports` | hold-buffer and SLVT shares, clock insertion and skew, floorplan, flat timing; the clock report takes CLOCK_PARASITICS=global_routing (from the environment) to read a database after the global route on its routes |
| `make report-regions-top` | the top's cell area by unit and utilization by placement region after the tree; with DRC_REPORT, a detailed router's markers by region, layer, rule and what they touch |
| `make report-hold-port`, `report-hold-top` | hold buffers: count, area, share of cell area and class of path |
| `make handoff` | hand-off views of each level (database, GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), each checked against its source |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if missing) |
| `make images` | the placement pictures in doc/images |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own reports and scan shift runs on the routed databases; names every step that failed |
| `make power-sources-top` | the feed points of the top's supply nets for its `[power]` table |

A flow stage is redone only when the content of what it reads has changed:
its settings and hook scripts, the constraints, the RTL, the partition views
for the top, and the result of the stage before it. scripts/stages.py keeps a
fingerprint of these beside each stage's results and re-dates the results
that still match, so a fresh checkout or a touched file redoes nothing
(`make check-stages` shows this on a stand-in flow).

`make signoff` builds both levels to GDS, runs the full sign-off of each level
(`signoff run signoff/cagg_port.toml` on the partition's database after the
ECO, and `signoff run signoff/cagg.toml` on the routed top) and the project's
own reports and scan shift runs, with independent steps side by side: the
partition's flow beside the top's synthesis, the top's flow beside the
partition's sign-off and reports, and the top's sign-off beside its reports
(PORT_CORES and TOP_CORES split the machine; each step's log and time go to
build/signoff/full/steps). It has not run from a clean checkout in one go.
Measured from a clean folder on the present flow, alone on 12 threads, the
partition took 35 minutes to its GDS, 19 and 12 minutes for the ECO's two
rounds, and 10 minutes for its sign-off on 12 jobs (cagg_port-15); on 8
threads its GDS took 1 hour 6 minutes (cagg_port-13). The
top took 4 minutes to synthesize, 5 minutes to floorplan, 48 minutes to
place, 60 minutes for its tree and 42 minutes to a global route on 8 threads
beside other runs (cagg-23); on 7 threads cagg-28 took 86 minutes from
synthesis through its tree, and 20 minutes for global_route on 14; on
cagg-27 the tree took 68 minutes, pin access
13 and the global route 30, and the repair after it 115 minutes, 103 of them
in the hold repair. On cagg-29 the clock nets' detailed route took 20 minutes
(8 threads, 17.4 GB), the global route of the rest 15 minutes (6 threads), and
the repair 41 minutes (8 threads), 35 of them in the hold repair; cagg-30's
repair took 34 minutes on 3 threads, 25 of them in the hold repair. Two
iterations of the top's detailed route took 2 hours 17 minutes on 11 threads
(cagg-20; a full route is estimated at 4 to 5 hours), and its sign-off 1
hour 51 minutes on 12 threads (cagg-10). The top's detailed route needs the
machine's memory to itself (about 30 GB).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and Rumur
for `make model`. Build results go to `build/`, which is never committed.
