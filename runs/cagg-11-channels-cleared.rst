cagg 11: the channels beside the partitions cleared
===================================================

Base: cagg-10's synthesis (RTL db12ce7, partition views of cagg_port-10),
from the floorplan on, in a work folder of its own. Changes (e35a272):

- flow/cagg/channels.tcl cuts the rows out of the channels between the
  partitions, west of partition 0 and east of partition 7, from 10.8 um
  above the partitions' foot up to their top, before the tap step.
  cagg-10's placement had put 9,604 cells (1,457 um2) there, most of them
  unnamed gates and buffers, and of the named ones u_regs (478),
  u_core_regs (380), u_read_bus3 (245) and the queues; their nets crossed
  the partitions sideways, where the partitions leave M6 alone. All of
  cagg-10's early global-route overflow over partitions 2 to 7 (y 80 to
  160 um) was on such nets.
- The block buffers stand at 25.92 um instead of 17.28 um, which gives the
  AXI register bank a strip of about 24 um along its pins.
- make grt-probe-top: a global route with five extra rounds after the
  stage's pin access, on a placed or clocked top, writing only its log and
  congestion report (first flow/cagg/grt_probe.tcl, since folded into
  flow/cagg/global_route_stage.tcl as its probe mode).

Placement (6 threads, beside other runs)
----------------------------------------

The channel step cut 560 rows into 5,040 pieces. Global placement diverged
in both of its runs (as cagg-10's first run had) and fell back to its
snapshot: overflow 0.194 at iteration 818 in the timing- and
routability-driven run, against 0.099 at convergence in cagg-10. Legalization
moved cells 0.6 um on average and 80.1 um at most; HPWL after legalization
1.29 mm (cagg-10: 1.22 mm). The placement picture shows the channels empty
and the queue band's gaps between the SRAMs full.

Global route probe on the placed databases (make grt-probe-top, 3 threads):

============================ ======== ==== ==== ==== =====
placement                    total    M2   M4   M6   other
============================ ======== ==== ==== ==== =====
cagg-10 (channels with rows) 2,574    216  938  1407 13
cagg-11 (channels cleared)   2,115    98   845  1136 36
============================ ======== ==== ==== ==== =====

The overflow over the partitions is gone; what is left lies at the band's
east end, x 360 to 440 um and y 140 to 280 um, in routing cells of capacity
8 and 3 over the SRAMs of queues 6 and 7 (M6 alone, less the M6 straps).
Of the 3,039 nets in those cells, 2,033 join only unnamed gates and
buffers, such as a placement buffer at x 323 um driving merge gates at the
east column's west edge (x 432 um): the queues' stamps, lengths and read
bus converge on the merge there.

Clock tree (8 threads)
----------------------

core_clk mean insertion 612.4 ps at the slow corner, register spread
178.0 ps (cagg-09's tree: 595.8 ps and 97.0 ps); the rx clocks 338.7 to
361.1 ps. After the tree's repair, setup -26.5 ps at one endpoint
(u_queue0.mark_valid) and hold -112.4 ps on a scan input of the AXI
master's data registers (809 hold buffers); post_cts.tcl took 1,878 s.

Global route (flow/cagg/global_route_stage.tcl, 12 threads)
------------------------------------------------------------

.. code-block:: text

   pin_access 587 s, global route with 15 extra iterations 2,653 s
   overflow M2 58, M3 3, M4 652, M5 4, M6 136, M7 5: total 858 (cagg-10: 158)
   slack on the global routes: setup wns -336.85 ps (cagg-10 -738.9), tns -69,957 ps
   (cagg-10 -722,141), hold -375.7 ps (cagg-10 -508.6)

The detours are shorter, so timing on the global routes is better than
cagg-10's, but the router leaves far more overflow, most of it on M4 in the
strip above the SRAMs at the band's east end (x 360 to 440 um, y 240 to
280 um). That strip and M6 over the SRAMs are the only east-west routes of
the band. No detailed route was started on this result; the next run gives
the band a strip of its own at the foot (cagg-12).
