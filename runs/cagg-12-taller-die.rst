cagg 12: a taller die with a strip at the queue band's foot (reverted)
=====================================================================

Base: cagg-11 (channels beside the partitions without rows, block buffers
at 25.92 um), from the floorplan on, in a work folder of its own. The one
change, in the working tree only and not committed: the die 302.4 um high
instead of 280.8 um (core top 301.32 um) and the queue SRAMs at 194.4 um
instead of 172.8 um, so that the band has a 25.9 um strip at its foot where
M2, M4 and M6 all run east-west. The SRAMs and the partitions keep their x
positions; the power feed points were generated for the new outline
(scripts/power_sources.tcl, 1,404 points).

Placement (4 threads, beside other runs)
----------------------------------------

The first global placement diverged and fell back to its snapshot
(iteration 359, overflow 0.248); the timing- and routability-driven one
converged at iteration 1,088, with the routability step's inflation at
+8.8% of cell area. The foot strip filled with queue logic. Legalized HPWL
1.60 mm, against 1.29 mm for cagg-11 and 1.22 mm for cagg-10.

Global route probe on the placed database (make grt-probe-top, 3 threads):

.. code-block:: text

   M2 1,361   M3 52   M4 8,389   M5 32   M6 4,267   M7 78: total 14,179 (cagg-11: 2,115)
   total wirelength 2.13 m (cagg-11: 1.74 m)

All of it lies between x 400 and 440 um, from y 100 um up to the core's
top: over partition 7, over the channel east of it, and over queue 7's
SRAMs. The merge's cells stand in a dense stripe along the east column's
west edge, now from y 85 um up, and their nets to the queues, the band's
foot strip among them, cross that line on M6 alone over the partition.

The clock tree was built (core_clk mean insertion 613.0 ps, register spread
188.6 ps at the slow corner) and its global route stopped, since the
placement was already worse than cagg-11's. The floorplan keeps the
280.8 um die. What the band's east end needs is room where the merge meets
the queues, not more height along the band.
