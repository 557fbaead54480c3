cagg 23: the committed flow on the routed partition's views, to the global route
===============================================================================

cagg-21 and cagg-22 were floorplanned and placed on views of the placed
partition. cagg-23 is the committed top flow (0bd0ddd) from synthesis on,
with the views of cagg_port-13 after its ECO (routed, one corner a session),
on 8 threads beside the partition's ECO, through its tree and global route.

.. code-block:: text

   synthesis 3.5 min, floorplan 4.5 min (regions under a minute),
   placement 48 min (global 25, resize 9, detailed 13), tree 59.5 min,
   pin access 11 min, global route 31 min

Placement
---------

The east column's logic stands at its west edge, as on the placed views
(``make report-regions-top`` on the tree's database: east column west third
42.9% full, middle 16.3%, east 4.1%). The merge's 2,783 named registers sit at
the column's north end, 2,560 of them above y = 200 um. 3,295 signal nets cross
the line x = 433 um between the queue band and the column, and all but 71 of
them have their band end at y = 160 um or higher. Of the 2,653 that run east,
1,501 end at the merge within three gates, 723 at the packer, 104 at the AXI
master and 81 at the duplicate check (a script on the placed database, not
committed).

Tree
----

.. code-block:: text

   clock core_clk: mean insertion 609.0 ps, register spread 171.7 ps at the slow corner
   repair after the tree: setup -58.9 ps (u_axi.g_wdata[3].u_gate.u_icg/ENA),
     hold -119.9 ps (u_axi.queue_data_q[2][239]/SI), 10,556 hold buffers

   make report-clocks-top on the tree's database (placement parasitics), SS:
   core_clk 18,792 registers, mean 632.4 ps (587.3 to 759.1), skew 171.8 ps,
     window with the partitions and SRAMs 194.1 ps; each rxN_clk window 43.0 ps
   make report-hold-top on the tree's database: 11,052 hold buffers, 805.7 um2,
     4.85% of cell area, 89.9% of them on scan links; SLVT 3.08% of cells

The latest core_clk registers are in the AXI corner. Of the 959 leaves, 54
run more than 30 ps after the mean: the AXI corner's hang on two upper nets
55 to 78 um from their drivers (clkbuf_7_86__f and clkbuf_7_87__f, 50 to 80
ps late), and clkbuf_leaf_930 (133 ps late) hangs on clkbuf_7_53__f at
(305.9, 169.6) um, 300 um from its registers at (501.4, 17.8) um, through two
wire buffers that the tree's net repair put in (80.5 and 65.3 ps). A late
leaf is a tree-building cause, not a placement one; cagg-24 tries it.

Global route
------------

.. code-block:: text

   M2 37, M4 67, M5 4, M6 313: total 421 overflow
     (all of it at x 390 to 440 um, y 140 to 280 um: the queue band's east end)
   before repair: setup -404.3 ps (u_merge.beats[7]/D), TNS -259.2 ns
     (2,685 endpoints); hold -120.8 ps

The repair that follows printed no iteration after its first line in 36
minutes and was stopped, as in cagg-21, so no database was written.

Against cagg-21 (placed views: 577 overflow, -442.4 ps, hold -159.4 ps) the
routed views change little. The overflow lies where the merge's inputs arrive
from the queue band, in the rows above y = 140 um, while M6 over partition 7
below them is not over capacity anywhere. cagg-25 tries the merge's registers
in lower rows.
