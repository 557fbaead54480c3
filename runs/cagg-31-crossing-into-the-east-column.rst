cagg 31: the crossing into the east column
==========================================

cagg-30's detailed route stopped at 12,162 violations, most of them where
the queue band's buses turn into the east column (x 380 to 500 um, y 160 to
245 um). Its global route had no overflow, but only because M4 to M7 were
derated by 0.05 and 0 there. cagg-31 asks whether that corner has the tracks
that its routes use, first at the global route and then at placement, and
takes the floorplan change that the answer points to through the tree, the
clock route and the global route.

Every figure below comes from the flow files of 9b74fa2 on cagg_port-15's
views, with each probe's settings given on the command line or by the
global route hook's environment (the probes' hook code was not committed);
the run on the present floorplan has the files of dced905.

Global route with a margin on the upper layers
----------------------------------------------

The global route of cagg-29 (on cagg-28's tree, from the clock nets' own
routes, 5_0_clock_routed.odb) was run again under two settings, each on 6
threads (pin access 8.4 min, route 29.1 and 26.0 min):

.. code-block:: text

                                    overflow            wire (um)
   cagg-29: M4 0.05, M5-M7 0        0                   1,997,005
   A: M4 0.15, M5-M7 0.10           288 (M4 147,        2,155,671
                                    M6 113, M2 27, M7 1)
   B: as cagg-29, and in x 380-470, 985 (M6 617,        2,117,566
      y 160-245 one obstruction     M4 294, M2 62)
      every four tracks on M4-M7

B's obstructions (1,596 of them) took about a third of M4 to M7's tracks in
its box: the router's original resources fell by 45,243 on M4, 64,289 on M5,
49,465 on M6 and 49,319 on M7. They were removed before the database was
written. Both settings overflow at x 400 to 440 um, A mostly at y 140 to 280,
B at y 140 to 240. The region adjustment of the router
(``set_global_routing_region_adjustment`` on the same box) was tried first
and dropped: the router's resource table then gave derated resources far
above the original ones (M2 2.63 M to 20.8 M, a reduction of -690%).

A was repaired on its routes as cagg-30 was (6 threads):

.. code-block:: text

                             cagg-30 (margin 0)     A (margin 0.10)
   before the repair         -338.23 ps             -659.49 ps
   design repair             935 buffers            2,060 buffers, 1,146 nets
     setup after it          -202.15 ps             -396.43 ps
   setup repair              -50.0 ps               -260.0 ps (RSZ-0062)
   hold repair               1,996 endpoints,       1,883 endpoints,
                             721 buffers            3,102 buffers
   after the last route      setup -89.65 ps        setup -187.07 ps
                             TNS -1.45 ns           TNS -61.56 ns
                             hold +10.65 ps         hold +2.94 ps

So the corner has no spare tracks: any margin on its upper layers overflows
there and sends the buses round, and the detours cost 100 to 300 ps of setup.
A and B were not routed in detail.

What crosses
------------

``make report-regions-top`` now counts the nets that cross the line just east
of partition 7 and queue 7's high SRAM (x 428.54 um), and the horizontal
tracks there outside the macros' obstructions. On cagg-28's placement:

.. code-block:: text

   Nets across x 428.54, east of partition 7 and queue 7: 2400; between the
   channel east of them and the east column (x 436.75) alone: 2198
     M2:   32.6 um free,     907 tracks
     M4:   32.6 um free,     680 tracks
     M6:  278.6 um free,    4354 tracks

The partitions obstruct M1 to M5 and the queue SRAMs M1 to M4, so M2 and M4
cross only in the three strips outside the macros (receive strip, spine and
north strip, 32.6 um together), and M6 everywhere else. Of these strips only
the spine (4.32 um) lies at the height of the merge's rows, where the nets
go.

Placement
---------

Three placements were made from cagg-28's floorplan and compared by a global
route on the placement with the same margin as A and five extra rounds (the
stage's probe), against cagg-28's own placement:

.. code-block:: text

                          probe overflow   wire (um)   setup after     placer's
                                                       placement       inflation
   cagg-28 (spine 4.32,   3,499            1,932,280   -84.1 ps, 2     +10.8%
     merge rows 100-205)  (M4 1,706, M6 1,651)
   merge rows 30-135      2,225            2,184,663   -360.9 ps, 989  +39.8%
   merge rows 60-165      2,686            2,432,060   -242.5 ps, 107  +61.4%
   spine 15.12 um         2,518            1,847,593   -0.7 ps, 1      +11.3%
     (band foot at        (M4 1,139, M6 1,056, M2 300)
     183.6 um)

Lower merge rows spread the overflow south over partition 7, but the placer
saw more congestion, inflated its cells by 40 to 61% and lengthened the wire
by 13 to 26%, and setup lost 160 to 280 ps. The wider spine, taken from the
north strip (21.9% used; 8.4% after), lowered the overflow by 28% and the
wire by 4%, and placement setup came to -0.7 ps. Its overflow still lies at
x 400 to 440 um, y 120 to 200 um. It moves the strips' M2 and M4 to the
height where the merge's inputs arrive rather than adding any, so the line
carries as many tracks as before (2,528 nets across it, 1,591 more between
the channel and the column alone). The densest bins at the merge rows' north
end stay at 94 to 96% (93.9% on cagg-28's placement, 96.0% here).

Commit dced905 placed the band's foot at 183.6 um (flow/cagg/plan.tcl),
and the run below took that floorplan to the detailed route. A fifth placement of that floorplan without the placer's routability mode
(GPL_ROUTABILITY_DRIVEN = 0) did not converge: its overflow stood at 0.75
after 3,600 iterations with a density penalty of 1e25, and it was stopped.
With the mode on, the placer ends on its snapshot of least routing
congestion at a density overflow of 0.25 (0.19 on cagg-28's placement),
which leaves the dense bins above.

The run on the present floorplan
--------------------------------

cagg-31 takes the placement of the wider spine through the flow's stages,
with the project's own derating (M4 0.05, M5 to M7 0), on 14 threads:

.. code-block:: text

                                 cagg-31 (dced905)       cagg-28 to 30
   tree                          34.5 min                (cagg-28)
     setup after its repair      -56.5 ps, 6 endpoints   -89.1 ps, 7
     hold after its repair       -106.1 ps,              -114.7 ps,
                                 1,305 buffers           10,245 buffers
   clock nets routed alone       1,712 of 1,712,         1,781, 0 after
                                 0 violations after      6 iterations,
                                 4 iterations, 15.0 min  20.1 min
   global route                  38 overflow             0
                                 1,914,639 um            1,997,005 um
                                 pin access 4.4 min,
                                 route 19.4 min
   repair on the global routes   27.6 min                (cagg-30)
     before it                   setup -512.7 ps         -338.23 ps
                                 hold -92.1 ps           -74.88 ps
     design repair               1,632 buffers, 861 nets 935 buffers
       setup after it            -231.9 ps               -202.15 ps
     setup repair                -90.07 ps, 71 endpoints -50.0 ps, 13
     hold repair                 1,595 endpoints,        1,996 endpoints,
                                 1,856 buffers           721 buffers
     after the last route        setup -102.18 ps        -89.65 ps
                                 TNS -2.09 ns            -1.45 ns
                                 hold -2.06 ps           +10.65 ps
   cells                         116,876, 17,158.9 um2   118,140, 17,068.1
   hold buffers (all stages)     13,731, 5.83%           13,477, 5.76%
   SLVT                          4.55% of cells          3.54% of cells

The setup repair ended at the clone of the register bank's clock gate
enable (clone_1_u_core_regs.u_config_gate.u_icg/ENA). The last incremental
route warned of congestion (GRT-0115) and its count was not read. Cell
figures come from ``make report-cells-top`` and ``report-hold-top`` on the
stage's 5_1_grt.odb.

The tree balanced worse on this floorplan. ``report_clocks.tcl`` on the
tree (placement parasitics):

.. code-block:: text

   core_clk skew     128.4 / 114.5 / 112.5 ps at SS / TT / FF
                     (cagg-28: 88.3 / 87.9 / 97.2 ps)
   window with the macros  151.0 / 143.8 / 140.7 ps
   earliest u_read_bus3.downstream_data[135]  575.1 ps at SS
   latest   u_axi.queue_data_q[1][133]        703.5 ps at SS

``make report-regions-top`` on 5_1_grt.odb: the spine holds 2,667.8 um2 of
cells (45.6%), the north strip 11.1%, queue channels 1 to 8 48.0 to 75.5%
(five over the 65% ceiling) and the densest bins are again at the merge
rows' north end, 92.2 to 98.9% at x 449 to 482 um, y 179 to 201 um. 2,627
nets cross the line east of partition 7 and queue 7.

Detailed route
--------------

The flow's detailed route (do-5_2_route, up to 64 iterations, 14 threads)
on the repaired routes:

.. code-block:: text

   iteration   violations   time       (cagg-30, 12 threads)
   0              117,752   27.7 min   93,244
   1               41,095   29.6 min   25,806
   2               33,134 at 90% of the iteration, when   19,460
                   it was stopped
   peak memory 31.6 GB

Iteration 1's marker file (33,242 markers) by region, against cagg-30's:

.. code-block:: text

   region               cagg-31   cagg-30   most common (cagg-31)
   spine                 10,510     5,636   M2 Short 2,478, M4 Short 1,478
   east column west      12,966     5,759   M2 EolKeepOut 1,955, M2 Short 1,569
   east column middle     4,571     2,722   M2 EolKeepOut 993
   queue channel 8        1,365     4,437   M3 Metal Spacing 242
   north strip              250     1,701
   queue channels 1-7    30-420    30-774
   elsewhere                578     1,467   M6 Short 165 (cagg-30: 732)

The wider spine took the markers off queue channel 8, the north strip and
M6 over queue 7, but doubled them in the spine and in the column beside it:
7,966 of the spine's markers lie at x 360 to 436 um, and 12,070 of the
column's west third at y 160 to 220 um. The spine held 2,668 um2 of cells
after the repair (45.6%), many of them moved there from the north strip,
and they crowd its east end where the band's nets turn. The route was worse
than cagg-30's at both iterations, and the tree's skew was worse too, so the
floorplan was taken back to the 4.32 um spine and the route was stopped.

What is open
------------

The corner: fewer nets across the line east of partition 7 and queue 7, or
more room for their turns, without crowding cells into it. Then the
detailed route, the clock report on the routes, the post-route timing and
the sign-off of the top, on the 4.32 um spine.
