cagg_port 06: clock tree, routing and GDS
==========================================

The four-rule partition of run 04 was taken from placement through the clock
tree, global and detailed routing, filler cells and GDS with ``make
final-port`` on 8 threads, and its abstract views were written from the routed
database with ``make views-port``. The first attempt (06a) stopped in detailed
routing. The second (06b) routed clean and is the one signed off below.

Clock trees
-----------

The register files' clock pins are taken off the clock nets before the tree
is built (flow/pre_cts.tcl), so the tree builder balances registers only and
sets up no macro tree of its own. Clock wires are estimated at the resistance
of M5, where the tree is routed, and not at the platform's 51 ohm/um. After the
tree, flow/post_cts.tcl lengthens each tree at its port by a chain of BUFx8
until the mean insertion at SS reaches the level's target, and then gives each
register-file clock pin a buffer of its own, hung on the tree net that puts the
pin nearest 50 ps ahead of the registers that drive the macro's inputs. The SDC
is read again against the built tree and setup and hold are repaired.

.. code-block:: text

   clock rx_clk: 6 delay stages, mean insertion 183.7 -> 338.1 ps at the slow corner (target 350)
   clock core_clk: 7 delay stages, mean insertion 110.5 -> 272.7 ps at the slow corner (target 270)
   clock rx_clk: u_fifo_high.u_macro/wclk tapped from clknet_0_rx_clk_regs, 288.6 ps, 47.9 ps ahead of its 72 registers
   clock core_clk: u_fifo_high.u_macro/rclk tapped from clock_delay_core_clk_0_out, 218.5 ps, 46.5 ps ahead of its 8 registers
   [INFO RSZ-0032] Inserted 1757 hold buffers.

Insertion is counted from the first cell on the clock port, so the driving
cell that the SDC puts on the port is left out, as it is in the views.

Detailed routing stopped at the register file pins (06a)
--------------------------------------------------------

Global routing of 06a had no overflow and +0.27 ps of setup slack, but detailed
routing stopped in its first pass at 70%:

.. code-block:: text

   Failed to find a path between pin u_fifo_high.u_macro/wdata_in[62] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net high_write_data\[62\] in worker of routeBox ( 27930 135660 ) ( 31920 139650 ).

The register file's M4 pins are 24 nm squares on the 48 nm M4 track grid of
the unflipped macro. Both register files are flipped in y (MX and R180), which
put every pin centre half a track off, where no M4 wire can reach it between
its neighbours. flow/cagg_port/macros.tcl now lowers the pair by the remainder
(24 nm) so that the flipped pins land on tracks. Macro sides, orientations and
the 4.3 um gap to the north edge are otherwise unchanged, and placement was run
again from the macro step.

Results (06b)
-------------

Timing is read by flow/report_built.tcl with the func SDC on the final
database, extracted once with OpenRCX and read back for each corner. Setup is
at SS, hold at SS, TT and FF. The sign-off run gives the same setup slack.

============================ ======================= ======================== ==================
figure                       06a                     06b                      budget
============================ ======================= ======================== ==================
stage reached                5_1_grt, route stops    6_final, GDS
global route overflow        0 (30.2% usage)         0 (30.5% usage)
setup WNS, core_clk, SS      +0.27 ps (global route) +28.9 ps (global route)
                                                     +25.4 ps (final)
setup WNS, rx_clk, SS        +1,111 ps               +1,053.8 ps
hold WNS, core_clk, SS/TT/FF +14.4 ps at FF          +40.2 / +19.4 / +5.1 ps
hold WNS, rx_clk, SS/TT/FF                           +33.8 / +19.5 / +11.4 ps
TNS, setup and hold          0                       0
detailed route violations    not reached             0 (7,896, 1,047, 708,
                                                     17, 2, 2, 0 by pass)
core_clk insertion, SS       285.6 ps (estimate)     291.6 ps, skew 30.5 ps   250 to 300 ps
core_clk insertion, TT / FF                          223.3 / 184.2 ps,
                                                     skew 30.6 / 31.3 ps
rx_clk insertion, SS         342.3 ps (estimate)     336.3 ps, skew 31.9 ps   350 ps, skew 80 ps
rx_clk insertion, TT / FF                            258.0 / 213.3 ps,
                                                     skew 20.6 / 16.9 ps
register files ahead, SS                             rclk 49.2 / 47.3 ps      40 to 60 ps
                                                     wclk 54.5 / 57.2 ps
standard cells                                       23,442, 3,413 um2
hold buffers                 1,747 (CTS only)        1,925, 140.3 um2, 4.11%  under 8%
SLVT share of cells          3.7%                    3.7%                     at most 35%
utilization                                          57.6%
wire length                                          125,360 um
run time, macros to GDS                              57.5 min (detailed
                                                     route 34.9 min)
============================ ======================= ======================== ==================

The rx_clk mean insertion is 14 ps under its 350 ps target, within half a chain
stage (about 25 ps at SS). The core_clk figures include the partition's part of
the top's 600 ps. Setup at SS lost 3.5 ps from global to detailed route.

The views were written from 6_final, each corner in a session of its own, with
extracted parasitics. The clock-to-output of ``q_valid`` at the smallest load
is 414 ps (slow), 301 ps (typical) and 236 ps (fast), so the fast view does not
carry the slow corner's figure.

Sign-off
--------

``signoff run signoff/cagg_port.toml`` was run on 6_final in both modes at SS,
TT and FF (11 min 21 s). The first run found that the configuration lacked the
top's RAM models (the bench is the top's), the lock-up latch and the crossing
list, which were added before the second. In the second, 22 checks pass:
bench, coverage, mutants, placement, macros, grid, routing, drc, lvs, power,
ir, parasitics, corners, clocks, sdc, constrained, exceptions, equiv,
structure and the rest.

============================== ================================================
figure (sign-off)              value
============================== ================================================
setup slack, func SS           +25.4 ps
hold slack, func SS / TT / FF  +33.8 / +19.4 / +5.1 ps
hold slack, shift SS / TT / FF -7.9 / +9.3 / +5.1 ps
clock latency, SS              core_clk 293.6 ps, rx_clk 338.3 ps
clock skew, port skew          79.9 ps, 51.5 ps
clock slew                     25.2 ps
power (workload, TT)           17.6 mW, 11.7 mW of it in the register files
static IR drop                 0.19% (1.3 mV), limit 1%
utilisation                    58.4%
drc, routing markers           0 (20,486 stock markers not judged)
============================== ================================================

The drop is fed at the 760 crossings of each rail's M5 straps with the top's
M6 straps of the same net (4.32 um pitch, partition at y = 6.48 um), and the
register files count 1.5 mW each. What is still missed is listed in
signoff/pending with its figure:

* hold in shift at SS, -7.9 ps from ``scan_in[2]`` to a scan input. The flow
  repairs hold in func only, with scan_en left free, so a scan port's shift
  budget is not seen there.
* ``scan_in[0:3]`` and ``scan_out[3]`` meet logic with no buffer, because the
  flow's port buffering ran before the chains were stitched.
* the rtl check: 1,926 of 4,103 registers and 16 register file inputs are not
  matched to the RTL, mostly registers that synthesis merged (the two register
  files share one read and one write address). Equivalence with the
  synthesized netlist passes.
* the reset crossings of cagg_reset_sync, whose first stage also feeds the
  done flag, against the checker's reset scheme.
* gate simulation, 22 of 22 runs: an assertion of the top's ``cagg_queue``
  (line 451) fires at 0 ns, before reset, from every start state.
* the record check, since runs/signoff.csv has no row for the partition yet.

Not done in this run: an ECO round for the shift hold miss and the scan port
buffers, and the 15 ps hold margin at FF on core_clk (+5.1 ps is left, against
the 4 to 6 ps that the partition loses inside the top).
