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
(cagg_port-11), and the placed top doc/images/cagg_placed.png (cagg-21).

## Status

Neither level is signed off on the present flow. The last partition to end
SIGNOFF PASS is cagg_port-11 (fb22826), with its figures in runs/signoff.csv.
Rebuilt from a clean folder on the present flow (cagg_port-13, 0177961), the
partition passes every check but one, the clock slew at its scan lock-up
latch, and every project report. The top's only routed database is the first
pass (cagg-10), whose full sign-off run ends SIGNOFF OPEN with every open check
in signoff/pending. The RTL is frozen at db12ce7.

Closed: the top's size against the corrected plan, the top's levels and goals
checks, the bench, coverage and mutant bars, the protocol models, the
four-state reset runs, the scan shift through every chain of both levels, and
the partition's own reports (clock windows, flat timing, hold buffers, SLVT,
floorplan).

Open, with the best figure and what limits it:

- The partition's clock slew at TT: 69.8 ps against 60 ps at the lock-up latch
  (cagg_port-13). The tree moved the latch up a level to bring its falling edge
  to the mean but left it at its leaf, 28 um from the new net's driver. The
  tree now places it at that driver (5319fb2: 270.6 ps against a mean of 279.8
  ps). The rebuild with it (cagg_port-14) stopped in its ECO route on a pin
  without access point (DRT-1231), as the ECO's second round had in
  cagg_port-12 and cagg_port-13, so it has no sign-off run yet.
- The top's global route. Rebuilt from a clean folder (cagg-21), it ends with
  577 overflow, 454 of it on M6 where the queues' read buses meet the east
  column, and -442 ps of setup on the packer's head data before repair. That
  run was placed on views of the placed partition, a whole insertion (about
  275 ps) off at the partitions' edges, unlike the committed flow, and packed
  the east column's logic against the column's west edge; a placement on the
  routed views has yet to be judged. The tree's repair left -61.9 ps on queue 0's mark_valid,
  whose cone from partition 0's q_valid is placed far from the queue, and
  11,230 hold buffers, ten times cagg-14's, 88% of them on scan links. The
  detailed route was not started on it. Pin-access padding in the east column
  and the north strip (cagg-22) cost overflow and slack and stays off.
- The top's detailed route. On cagg-14's global route with half the M5 straps
  (cagg-20) its first two iterations left 57,971 and 11,589 markers, most in
  the east column; the flow's grid has those straps since.
- Top clocks, electrical, routing, DRC and LVS: cagg-10's figures stand in
  signoff/pending until a clean route replaces them.
- `make signoff` has not run from a clean checkout in one go. Its steps add up
  to more than a working session (see below).

## Results

Each figure names its run and commit; `runs/` has a record of each run, and
runs/history.rst the figures of earlier runs that no longer stand.

| target | limit | measured | run (commit) |
|---|---|---|---|
| bench, all runs | pass | 24 of 24 items pass | signoff bench in .ci/run (e3a1161) |
| release rate, backlog drain | at most 3,000 core cycles per 1,000 frames | 2,998 (one port alone 2,921) | signoff bench in .ci/run (e3a1161) |
| drops at line rate, 64-byte frames | 0 | 0 | signoff bench in .ci/run (e3a1161) |
| mutants caught | 85% of 30, 70% of 20 | top 26 of 30, 18 of 20; partition 30 of 30, 19 of 20 | top: signoff mutants in .ci/run (e3a1161); partition: signoff --only mutants (2349b74) |
| coverage | 90% of lines and branches | top 98.4% of lines, 97.8% of branches; partition 96.7% and 95.8% | top: signoff coverage in .ci/run (2349b74); partition: cagg_port-11 sign-off |
| protocol models | no error, under 5 min each | all pass | make model (194ebe0) |
| partition full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; on the present flow SIGNOFF FAIL, 27 pass, clocks fails on slew | cagg_port-11 (fb22826); cagg_port-13 (0177961) |
| partition setup / hold | met | +43.1 ps at SS; +11.8 ps func, +10.0 ps shift at FF | make flat-timing-port on cagg_port-13 |
| partition routing, LVS, DRC, IR | clean, 1% | clean, 0 judged markers, 0.20% | cagg_port-13 sign-off |
| partition clock window with read clocks | 100 ps at SS | 80.0 / 70.2 / 65.4 ps at SS / TT / FF | make report-clocks-port on cagg_port-13 |
| partition clock slew at TT | 60 ps | 69.8 ps at the moved lock-up latch | cagg_port-13 sign-off |
| top size | at most 264,000 (176,000 planned) | 88,082 cells | signoff --only size (2f3be52) |
| outline | 160,000 um² top, 7,350 um² partition | 157,212 um², 7,348 um² | flow/cagg/plan.tcl, flow/cagg_port/config.mk |
| hold buffers | 8% (partition), 10% (top) of cell area | 5.32%; top 5.62% routed, 4.92% after the present tree | make report-hold-port on cagg_port-13; report-hold-top on cagg-10 (1975668) and on cagg-21's tree |
| SLVT share | at most 35% | partition 5.19%; top 3.12% after the tree | make report-cells-port on cagg_port-13; report-cells-top on cagg-21's tree |
| top setup after the tree | met | -61.9 ps at SS (u_queue0.mark_valid) | cagg-21 (0177961 flow, placed on the placed partition's views) |
| top global route | no overflow, timing near | 577 overflow; -442.4 ps before repair | cagg-21 (same placement) |
| top detailed route | clean | 70,583 markers after iteration 0, 17,058 after iteration 1; with half the M5 straps 57,971 and 11,589 | cagg-18 (cagg-14's global route); cagg-20 (34c0953 grid) |
| top full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 pass, the rest in signoff/pending | cagg-10 (48058b0) |
| scan shift simulation | every chain | partition 4 chains, top 48 chains (routed) | make scan-shift-port-routed on cagg_port-11, scan-shift-top-routed on cagg-10 |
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
scan shift of the placed partition, and the failing cases of the project's own
checks (each must be seen to fail). A run from a clean checkout of e3a1161
with an empty HOME passed its 13 steps in 38 minutes (3 threads, beside the
partition's flow); the commits after it change only documents, run records
and the pending list.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks of the top |
| `make place` | both levels through placement (partition views are written for the top) |
| `make cts-port`, `grt-port`, `route-port`, `final-port` | the partition's clock tree, global and detailed routing, and GDS |
| `make eco-port` | the ECO on the routed partition (scan port buffers, hold, neighbouring nets rerouted); PORT_ECO_SECOND_ROUND=1 adds a second round from its extracted result |
| `make views-port` | the partition's LEF and one Liberty view a corner, from the database after the ECO |
| `make cts-top`, `grt-top`, `route-top`, `final-top` | the same stages for the top; `route-top` runs the router's 64 iterations (TOP_ROUTE_ITERATIONS=0 for the first alone) |
| `make grt-probe-top` | a global route with five extra rounds on the placed top (PROBE_STAGE=4_cts: on its clock tree), to judge a placement; writes only its log and congestion report |
| `make ci-flow` | the partition from a clean folder through placement, with its checks |
| `make early` | `signoff run --early` of both levels |
| `make check-floorplan` | utilization, channels, outline, pin sides, macro orientation, chains, layers |
| `make four-state` | Icarus runs of both levels from unknown state, control outputs after reset |
| `make scan-shift-port` | shift through every chain of the placed partition netlist, hold exceptions at X |
| `make scan-shift-top` | the same through the top and its partitions (about 25 minutes) |
| `make reports` | hold-buffer and SLVT shares, clock insertion and skew, floorplan, flat timing |
| `make report-regions-top` | the top's cell area by unit and utilization by placement region after the tree; with DRC_REPORT, a detailed router's markers by region, layer, rule and what they touch |
| `make report-hold-port`, `report-hold-top` | hold buffers: count, area, share of cell area and class of path |
| `make handoff` | hand-off views of each level (database, GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), each checked against its source |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if missing) |
| `make images` | the placement pictures in doc/images |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own reports and scan shift runs on the routed databases; names every step that failed |
| `make power-sources-top` | the feed points of the top's supply nets for its `[power]` table |

`make signoff` builds both levels to GDS, runs the full sign-off of each level
(`signoff run signoff/cagg_port.toml` on the partition's database after the
ECO, and `signoff run signoff/cagg.toml` on the routed top) and the project's
own reports and scan shift runs, with independent steps side by side: the
partition's flow beside the top's synthesis, the top's flow beside the
partition's sign-off and reports, and the top's sign-off beside its reports
(PORT_CORES and TOP_CORES split the machine; each step's log and time go to
build/signoff/full/steps). It has not run from a clean checkout in one go.
Measured from a clean folder on the present flow, the partition took 1 hour
6 minutes to its GDS on 8 threads and its ECO 47 minutes (cagg_port-13), and
its sign-off about 35 minutes on 4 jobs. The top took 3 minutes to synthesize,
18 minutes to floorplan (13.6 of them in the region hook, which now takes
under a minute), 45 minutes to place, 69 minutes for its tree beside other
runs and 43 minutes to a global route, whose repair had not ended after 25
minutes (cagg-21). Two iterations of its detailed route took 2 hours 17
minutes on 11 threads (cagg-20; a full route is estimated at 4 to 5 hours),
and its sign-off 1 hour 51 minutes on 12 threads (cagg-10). The top's
detailed route needs the machine's memory to itself (about 30 GB).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and Rumur
for `make model`. Build results go to `build/`, which is never committed.
