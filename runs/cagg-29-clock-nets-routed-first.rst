cagg 29: the clock nets routed first
====================================

On cagg-27's and cagg-28's global routes the top's tree lost its balance
(core_clk skew 272.3 and 260.8 ps at SS), because the clock nets detoured
among the signal nets. cagg-29 takes cagg-28's tree (4_cts.odb, cagg_port-15's
views) and routes its clock nets first, alone, in a global and then a detailed
route, and then the global route of every other net around their wires. It
ran in cagg-28's build folder, on 8 threads for the clock route, 6 for the
global route and 8 for the repair, beside short probes.

What ran: the clock route and the global route of the rest were made with a
probe script whose clock phase issues the same commands as the committed
stage flow/cagg/clock_route.tcl (the clock route's global route with 15
extra rounds, then detailed_route). The repair ran with the committed stage
(``global_route_stage.tcl`` with ``GRT_REPAIR_ONLY=1``, commit d9604db's
files) on the probe's routes, copied to 5_1_grt_unrepaired.odb.

Clock route
-----------

.. code-block:: text

   Clock route: 1,781 clock nets (signal type CLOCK), 115,807 signal nets held out
   global route of the clock nets: 5 s, no overflow, 61,947 um
   detailed route of the clock nets: 20 min (1,204 s), 17.4 GB at its peak;
     6,256 violations after iteration 0, 0 after the stubborn-tile iterations;
     46,999 um of wire (M2 13,283, M3 11,040, M4 1,214, M5 10,627, M6 11,162, M7 62)

The clock nets' leaves run on M2 and M3: the clock layer range (M5 to M7)
binds only the tree's upper nets.

``report_clocks.tcl`` on 5_0_clock_routed.odb with a SPEF of those wires
(extract_parasitics with the platform's rules; signal nets are not in it):

.. code-block:: text

                          SS        FF
   core_clk skew        74.2      78.3 ps   (cagg-28 on its global routes: 260.8, 250.3)
   mean insertion      591.3     401.0 ps
   window with macros  143.2     133.0 ps   (MISS against 100 ps)
   rxN_clk windows      42.2      57.6 ps

The registers of the top now meet the 100 ps skew at both corners on their
real clock wires. The window with the macros still misses: the partitions'
clock pins lie 321.6 to 361.7 ps from the clock port at SS, and the
partition's own registers spread 98.7 ps behind its pin, so the window is the
partition's spread plus the spread of the pins; the SRAM clock pins lie
-62 to +19 ps from the mean.

Global route of the rest
------------------------

.. code-block:: text

   the router's resources fall by the clock wires (M5 2,845,378 -> 2,823,769,
     M6 2,942,177 -> 2,920,500), and it routes 115,805 nets: the routed clock
     nets are left out
   overflow 0 (cagg-28: 342), wirelength 1,997,005 um (cagg-28: 2,067,663 um),
     global_route 15 min (913 s) on 6 threads

In that session the router gives the routed clock nets no parasitics (a clock
net read 0 fF of wire after ``estimate_parasitics -global_routing``). In a new
session from the saved database their guides from the clock route are read
back and give them wire (a tree net read 0.65 fF, cfg_clk's input 20.2 fF),
so the repair runs in a session of its own. From that session, before the
repair: setup -338.2 ps, TNS -185.9 ns; hold -74.9 ps (cagg-28: -332.9 ps,
-110.9 ns, -241.9 ps).

Repair
------

.. code-block:: text

   design repair: 935 buffers on 529 nets (83 s) -> setup -211.5 ps, TNS -157.3 ns
   setup repair (140 s): -145.2 ps, TNS -8.84 ns at 207 endpoints
     (u_queue0.mark_valid/D); 1,807 cells resized, 156 buffers, 24 clones
   hold repair (2,718 endpoints, 35 min): 9,931 hold buffers
   detailed placement (37 s) with the 22,690 cells on routed clock nets locked
   incremental route with 3 rounds (5 s): the router warned of congestion
     left (GRT-0115); the count was not read
   after it: setup -149.2 ps, TNS -2.80 ns; hold -0.7 ps
   clock nets with detailed wires after the repair: 1,781 of 1,781

   on 5_1_grt.odb: make report-cells-top: 128,298 cells, 17,809.2 um2;
     hold buffers 23,615 (1,721.7 um2), 9.67% of cell area (budget 10%);
     SLVT 3.43% of cells
   make report-hold-top: scan links 11,348 (48.0%), SRAM and macro pins 3,376,
     crossings 73, ports 109, other 8,709 (top level 2,961)
   report_clocks.tcl with CLOCK_PARASITICS=global_routing (the clock nets'
     own guides): core_clk skew 83.7 ps at SS, 61.5 ps at FF, mean 623.7 and
     419.4 ps, window with macros 133.6 and 134.4 ps (MISS)

The worst setup path before the repair ran from partition 0's q_valid output
(543 ps after its clock pin at SS) through 476 ps of top logic into
u_queue0.mark_valid. The hold repair still placed 9,931 buffers on routes
whose clock is balanced, against 6,040 in cagg-27; the share of hold buffers
in the cell area (9.67%) is close to its 10% budget. That cause has not been
read yet.

Detailed route, first iteration
-------------------------------

The repaired routes (5_1_grt.odb) went to the flow's detailed route for its
first iteration alone (``do-5_2_route`` with ``-droute_end_iter 0
-drc_report_iter_step 1``), 7 threads beside the landing check and a probe:
58 minutes for the step, 48 of them in the iteration, 29.5 GB at its peak.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 118247.   (cagg-27: 109,585)
   by rule: M2 eolKeepOut 17,831, M2 shorts 11,003, M3 shorts 10,097,
     M3 eolKeepOut 7,408, M4 eolKeepOut 6,754, M2 recheck 6,501
   clock nets: the length and shape count of every one of the 1,781 clock
     nets' wires are the same in 5_2_route.odb as in 5_1_grt.odb

The detailed router kept the clock wires that it found through its first
iteration. The count of violations is 8% above cagg-27's; the repair added
more hold buffers here (9,931 against 6,040). The markers have not been
sorted by region on this run, and the remaining iterations have not run.

What is open
------------

The remaining iterations of the detailed route have not run. A probe on the
partition (its clock nets routed alone, then the global and a 20-iteration
detailed route of the rest, 5 threads) left all 322 clock nets' wires
unchanged through the global route, and 286 of them through the detailed
route; 36 had their wires changed in length or shape count. So the later
iterations can move some clock wires, and the top's clock report has to be
read again on its routed database. Sign-off of the top on cagg_port-15's views
has not run.
