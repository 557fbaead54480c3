cagg 09: top congestion, global routing settings and route
==========================================================

The top was placed again on the RTL of db12ce7 (11 threads for the later
stages; placement's own steps run mostly on one or two), with the partition
views of cagg_port-10, after two changes judged at global route on the
placed databases.

Congestion of cagg-08
---------------------

The global route of cagg-08 had not ended its overflow iterations after two
hours. A global route with one extra iteration on cagg-08's placed and
clocked databases (4 threads, stand-alone sessions) read:

================================= ========== ======== ======== ===========
setting, database                 horizontal vertical total    of which M4
================================= ========== ======== ======== ===========
platform's 0.25, cagg-08 4_cts    96,214     28,069   124,283  65,732
platform's 0.25, cagg-08 3_place  76,969     9,131    86,100   54,674
M2-M4 0.25, M5-M7 0.10, 3_place   31,404     3,508    34,912   20,803
================================= ========== ======== ======== ===========

Two areas held it. The first was the east column's south-west corner (x 415
to 455 um, y 0 to 70 um): global placement had left about 460 packer and AXI
cells over the west block buffer, between the east column region's edge and
the buffer's pins on its far side, and legalization moved them west into the
channel beside partition 7, whose free area they filled to 78%. The second is
the queue band: all of its overflow there is horizontal, in routing cells of
capacity 6, that is M6 alone, since the queue SRAMs block M1 to M4 and the
partitions M1 to M5. On cagg-08's placement, 1,477 nets whose pins all lie in the band cross x = 300 um.

Changes
-------

- Both block buffers stand against the core's east edge (flow/cagg/macros.tcl),
  so that the column's west part under the merge stays free for the packer's
  logic.
- The global route derates M5 to M7 by 0.10 instead of the platform's 0.25,
  in the global route stage's hook (flow/cagg/global_route.tcl); M2 to M4,
  where the cells' and SRAMs' pins are reached, keep 0.25.
- The clock tree hook inserts the tap buffers after all goals are measured
  (flow/post_cts.tcl).

On the new placement (3_place, stand-alone global route):

===================================== ========== ==========
setting, extra iterations             vertical   total
===================================== ========== ==========
platform's 0.25, 1                    29         71,333
M2-M4 0.25, M5-M7 0.10, 1             10         28,879
M2-M4 0.25, M5-M7 0.10, 5             9          2,538
M2-M3 0.25, M4 0.15, M5-M7 0.05, 5    7          2,190
===================================== ========== ==========

The second setting was kept: the third gives little more and takes more from
the detailed router.

Placement and clock tree
------------------------

The placement stage's setup repair ended at +0.3 ps (func SDC, ideal clocks).
The clock tree step took 38 minutes (58 in cagg-08), its hook 1,658 s
(2,831 s):

.. code-block:: text

   clock core_clk: 1 delay stages, mean insertion 559.3 -> 589.6 ps at the slow corner (target 600)
   clock core_clk: mean insertion 595.8 ps, register spread 97.0 ps at the slow corner
   clock rx0_clk: mean insertion 361.7 ps, register spread 65.6 ps at the slow corner
   clock rx1_clk: mean insertion 339.6 ps, register spread 61.2 ps at the slow corner
   clock core_clk: u_port0/core_clk at 391.3 ps, 198.5 ps ahead of its 1 registers (lead wanted 209.8)
   clock core_clk: u_port7/core_clk at 376.4 ps, 213.4 ps ahead of its 1 registers (lead wanted 209.8)
   clock core_clk: u_queue5.u_ram_low.u_macro/clk at 512.4 ps, 61.4 ps ahead of its 138 registers (lead wanted 50.0)
   clock core_clk: u_queue4.u_ram_high.u_macro/clk at 564.8 ps, 21.9 ps ahead of its 138 registers (lead wanted 50.0)

SRAM leads are 21 to 61 ps; the partitions' core_clk pins are within 6 ps of
their lead. After the hook's repair, setup is -34.5 ps at one endpoint
(``u_queue0.mark_valid``) and hold -121.8 ps (TNS -15.1 ns, 1,116 hold
buffers inserted, RSZ-0064).

Hold at the AXI master
----------------------

The hold misses are the scan inputs of ``u_axi.queue_data_q``, whose previous
chain stage is a gated ``u_axi.g_wdata[N].slice_q`` register. Read in a flow
session on the clock tree database (estimated parasitics, clock wires on M5)
at the fast corner: the launching register is clocked at 347.8 ps and
``u_axi.queue_data_q[0][234]`` at 524.5 ps. Its leaf buffer
``clkbuf_leaf_873_core_clk_regs`` takes 113.8 ps, nearly all of it the wire
from its parent ``clkbuf_7_84__f_core_clk_regs``. That parent drives 19 leaf
buffers in the 16 um strip under the block buffers (y 4 to 16 um, x 490 to
537 um) from (499.4, 65.3) um, above the west block buffer: legalization
found no room for it in the strip. The same structure made the AXI registers
late in cagg-08.

A clock tree experiment on the same placement (2 threads, a copy of the hook
that is not committed) moved each clock buffer that drives only clock buffers
to its loads' centre when it stood over 15 um away, locked it there and
legalized the rest around it. 27 buffers moved, ``clkbuf_7_84__f`` by 64.7 um
to its 19 leaves. The register spread at SS fell from 97.0 to 88.5 ps, and
after the hook's repair hold went from -121.8 to -112.5 ps (TNS -15.1 to
-12.5 ns) and setup from -34.5 to -28.6 ps. The AXI strip under the block
buffers stays the bottleneck: it needs room for the tree's parents, not only
a better place for them.

Own reports on the tree (estimated parasitics, clock wires on M5)
------------------------------------------------------------------

``make report-clocks-top report-cells-top report-floorplan-top`` with
TOP_ODB set to the clock tree database:

.. code-block:: text

   core_clk   18792 registers  insertion mean  609.7 ps (588.1 to 685.2)  skew  97.1 ps   [SS]
             latest   u_axi.queue_data_q[0][186]$_DFFE_PP_/CLK  685.2 ps
             window with macros 153.5 ps at SS, 158.0 ps at TT, 165.2 ps at FF
   core_clk skew 112.8 ps at TT, 126.1 ps at FF
   rx0_clk to rx7_clk windows with their partitions 89.8 to 94.3 ps at SS (45 to 47 ps at TT)
   113436 standard cells, 16522.4 um2
   hold buffers 12735 (0 delay cells), 928.4 um2, 5.62% of standard-cell area (budget 10.0%)
   SLVT 2917 cells, 2.57% of standard cells and 1.99% of their area (budget 35.0% of cells)
   utilization 67.6%

``make scan-shift-top`` on the clock tree database, with the partition after
its ECO (cagg_port-10): chain trace and shift pass, 48 chains (16 of the top,
four in each partition) in 1,807 shift cycles, 1,307 s.

Global route
------------

The first global route of the stage ran with the trunk nets' non-default
rules in place (double spacing, 67 of 1,697 clock nets). The router disabled
them one or two nets at a time, each time after a round of extra iterations,
and after 70 minutes it was in its second round; it was stopped. A
stand-alone global route on the clock tree database with the rules taken off
ended five extra iterations at 2,912 overflow in 5 minutes (3 threads), so the
stage's hook now takes them off.

The stage then ran on 11 threads: pin access 384 s, global route with 15
extra iterations 2,685 s, ending at 163 overflow (M2 3, M4 135, M5 6, M6 12,
M7 7), against a total of 13.9 million routing resources.

The stage's repair_design then took about a minute for every 1,000 of the
118,000 nets and had repaired 102 nets in its first 24,000; it was stopped,
and the top now skips the stage's repair (SKIP_INCREMENTAL_REPAIR = 1).

Run again with that setting (11 threads), the stage repeated the same route:
pin access 509 s, global route 2,468 s, 163 overflow. It then stopped with
GRT-0116: the flow's incremental route after the power recovery step allows
no congestion, so the stage writes no database while any overflow is left.
The next run needs the route to end at zero overflow; the residue lies over
partition 7 and in the queue band (M4 and M6), and the setting with M4 at
0.15 and M5 to M7 at 0.05 had left about 14% less after five iterations.

Detailed route, GDS and the top's sign-off have not run.
