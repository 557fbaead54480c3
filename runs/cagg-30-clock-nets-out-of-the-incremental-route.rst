cagg 30: routed clock nets kept out of the incremental routes
=============================================================

cagg-29's repair on the global routes added 9,931 hold buffers for 2,718
endpoints, although its routes, read in a fresh session, had only 528
endpoints within the 15 ps hold margin. cagg-30 finds the cause in the repair
stage itself, mends it (commit 9b74fa2) and runs the repair again on
cagg-29's saved routes (5_1_grt_unrepaired.odb, cagg-28's tree, cagg_port-15's
views), 3 threads beside the detailed route below.

Cause
-----

The repair brackets each of its steps with ``global_route -start_incremental``
and ``-end_incremental``. The clock nets carry their own detailed wires
(cagg-29), and after the bracket the router no longer returns their guides
from the database but routes taken from those wires, which miss pins. A
probe loaded the saved routes, estimated the parasitics, ran the bracket with
no edit in between, and estimated again:

.. code-block:: text

                                          hold (min)   setup (max)   EST-0026 lines
   estimate after loading                 -74.88 ps    -338.23 ps    0
   after start and end, no edit          -124.45 ps    -320.55 ps    1,001
   same, clock nets flagged special       -74.88 ps    -338.23 ps    0
     while the bracket runs

   [WARNING EST-0026] Missing route to pin clock_trunk_u_queue7_u_ram_low_u_macro_clk_0/A in net core_clk.
   [WARNING EST-0026] Missing route to pin u_read_bus1.downstream_data\[85\]$_DFF_P_/CLK in net clknet_leaf_197_core_clk_regs.

The 1,001 lines are the logger's cap, about 500 pins printed twice, so
the true count is not known. cagg-29's hold repair started from the same
-124.45 ps that the probe shows, and buffered for clock skew that the real
wires do not have. Two other remedies were tried and dropped. Reading a
SPEF of the clock nets' wires replaced every other net's parasitics (116,772
drivers left unannotated, and setup read +29.4 ps). Reading the clock nets'
guides back with ``read_guides`` after the bracket still printed the
warnings, and hold read -172.05 ps.

Before the repair, the 528 endpoints within the margin were 329 scan inputs,
190 SRAM pins and 9 paths from input ports.

Fix
---

The stage now flags the routed clock nets special for the length of each
incremental bracket and clears the flag before each estimate. The router then
leaves them alone and their guides stay as the database holds them. The
log prints ``Routed clock nets kept out of the incremental routes: 1781``.

Repair
------

.. code-block:: text

                               cagg-29 (d9604db)       cagg-30 (9b74fa2)
   design repair               935 buffers, 529 nets   935 buffers, 529 nets
     setup after it            -211.5 ps               -202.15 ps
   setup repair                -145.2 ps, 207 endpts   -50.0 ps, 13 endpoints
   hold repair                 2,718 endpoints,        1,996 endpoints,
                               9,931 buffers, 35 min   721 buffers, 25 min
   after the last route        setup -149.2 ps         setup -89.65 ps
                               TNS -2.80 ns            TNS -1.45 ns
                               hold -0.7 ps            hold +10.65 ps
   cells                       128,298, 17,809.2 um2   118,140, 17,068.1 um2
   hold buffers (all stages)   23,615, 9.67%           13,477, 5.76%
   SLVT                        3.43% of cells          3.54% of cells
   queue channels 1 to 7       66.4 to 83.3%           66.3 to 72.4%
   queue 1 to 7 inner          66.0 to 72.5%           61.1 to 67.8%
   stage time                  41 min, 8 threads       34 min, 3 threads

The cell figures come from ``make report-cells-top`` and
``report-hold-top``, and the utilization from ``report-regions-top``, each on
the stage's 5_1_grt.odb. Of cagg-30's hold buffers, 10,931 (81.1%) sit on
scan links, most of them from the repair after the tree. The last
incremental route still warned of congestion (GRT-0115), and the count was
not read. Every one of the 1,781 clock nets kept its wires. All seven queue
channels and five queue interiors remain over their 65% ceiling.

The setup repair ended at u_core_regs.core_rdata[9]. The hold repair and the
legalization after it took setup from -50.0 to -89.65 ps. Those paths
have not been read.

The repair leaves the clock nets' wires and cells as they were, so cagg-29's
clock figures stand. ``report_clocks.tcl`` at TT on cagg-29's clock routes
with the same extracted SPEF gives the corner that cagg-29 did not read:

.. code-block:: text

   core_clk skew 76.8 ps, mean insertion 469.3 ps (424.6 to 501.4)
   MISS core_clk window with macros 132.1 ps over 100 ps
   rxN_clk windows 48.2 to 48.7 ps

Detailed route of cagg-29's routes
----------------------------------

The full route of cagg-29's repaired routes was started on 12 threads. It was
stopped in its second iteration when the repair above replaced those routes:

.. code-block:: text

   iteration 0: 118,247 violations, 37.5 min, 31.1 GB at its peak
     (7 threads in cagg-29: the same count, 48.3 min)
   iteration 1: 74,847 violations at 70% of the iteration after 29.5 min

The router's marker file for iteration 0 lists 55,734 markers against the
118,247 of its log. Sorted by region (``make report-regions-top`` with
DRC_REPORT, on cagg-29's database):

.. code-block:: text

   region              markers  per 1,000 cells  most common
   queue channel 8        5,293            1,650  M3 Short 1,103, M2 EolKeepOut 525
   queue channel 4        4,388            1,149  M3 Short 744, M5 Short 359
   queue channel 6        4,534            1,142  M5 Short 561, M3 Short 358
   spine                  3,900              964  M2 Short 595, M4 Short 299
   queue 7 inner          2,590              517  M3 Short 210, M3 Metal Spacing 204
   east column west       7,901              332  M2 EolKeepOut 1,047, M2 EOL 803
   east column middle     6,575              372  M2 EolKeepOut 882, M2 EOL 632
   north strip            6,443              388  M2 Recheck 841, M3 Metal Spacing 610
   by what they touch: wires 46,860, power grid 6,792, SRAM 1,528, cells 538

The markers are densest in the queue channels that the repair had filled
past their ceiling, and in the spine under the band.

Detailed route of cagg-30's routes
----------------------------------

The flow's detailed route (do-5_2_route, up to 64 iterations, 12 threads) on
cagg-30's repaired routes:

.. code-block:: text

   iteration   violations   time      (cagg-29's routes)
   0               93,244   31.8 min   118,247
   1               25,806   34.3 min   (stopped at 74,847, 70% through)
   2               19,460   19.2 min
   3               13,608   28.3 min
   4               12,162   20.7 min
   5               11,960 at 40% of the iteration, when it was stopped
   peak memory 31.4 GB

Iteration 1's markers by region, on cagg-30's database:

.. code-block:: text

   region              markers  per 1,000 cells  most common
   spine                  5,636            1,385  M2 Short 1,460, M4 Short 889
   queue channel 8        4,437            1,362  M3 Short 666, M2 EolKeepOut 558
   east column west       5,759              242  M2 EolKeepOut 1,341, M3 Metal Spacing 732
   east column middle     2,722              161  M2 EolKeepOut 981
   north strip            1,701              105  M2 EolKeepOut 312
   elsewhere              1,467                   M6 Short 732 (over the macros)
   queue channels 1 to 7  30 to 774 each

Of the spine's markers, 4,718 lie between x 380 and 440 um, its east
end, where the queue band's buses turn into the east column. Cells in the
column's corner next to it (x 455 to 500 um, y 165 to 215 um) cover
1,674.6 um2 of its 2,250 um2. That is the merge's rows (TOP_MERGE_ROWS, 100
to 205 um) at their north end, with bins of 10.8 um at up to 97.8%. The cells
are 7,628 unnamed gates (816.9 um2), 1,803 named merge cells (657.2 um2),
729 hold and 678 repair buffers.

After iteration 3 the same corner holds most of what is left: the spine
4,072 markers, queue channel 8 3,149, the east column's west third 2,620 and
middle third 791, and 1,394 outside every region, most of them M6 shorts.
Of the 1,054 M6 shorts, 827 lie at x 400 to 440 um, y 160
to 240 um, over queue 7's SRAMs and queue channel 8. The rest of the die
carries 1,582, queue channel 6 (414) and queue 7's interior (369) leading,
both beside the corner. Iteration 4 took off 11% and iteration 5 another
202 markers in 40% of its way, so the route was stopped. At that rate it
would not have ended within the session.

The global route had no overflow there. The global route's hook lets it fill
M4 to M7 almost to their tracks (derated by 0.05 and 0). If the detailed
router cannot realize that density where the buses turn, a global route that
derates the corner should move wires out of it. cagg-31 probes that.

What is open
------------

The rest of the detailed route, the clock report on the routed database, the
post-route timing and the sign-off of the top. The markers left after three
iterations gather where the merge's rows meet the queue band's buses, so the
placement there is the next thing to change: lower density in the north end
of the merge's rows, or taller rows.
