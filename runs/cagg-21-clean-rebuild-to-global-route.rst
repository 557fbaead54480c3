cagg 21: the top rebuilt from a clean folder, to its global route
=================================================================

The build machine was replaced, so the top was built again from synthesis on
the committed flow (31c8272, with the changes of ccc71e1 and 0177961, which do
not act on it): the full pin plan, M5 straps at 4.32 um, SLVT trunks and
lock-up latches moved up their branch in rounds. It is the first whole run of
all of these together. Floorplan and placement used views of the placed
partition, and the tree and global route views of the routed partition before
its ECO, read on its SPEF, so that the top could start before the partition
was done. Both have the final LEF (the same text). The committed flow places
the top on the routed partition's views (make place-top writes them first),
so cagg-21's placement is not the committed flow's. The placed partition has
ideal clocks, and its views are a whole insertion off at the boundary:

.. code-block:: text

   cagg_port_slow.lib               placed views   routed views (before the ECO)
   q_valid clock to output            209.2 ps       483.0 ps
   q_data[0] clock to output          139.2 ps       442.3 ps
   q_ready setup                      -96.9 ps       177.6 ps

The timing-driven placement then saw every path across the partitions' edges
about 275 ps easier than it is. Its picture (doc/images/cagg_placed.png)
shows the east column's logic packed in a tall strip against the column's
west edge, where cagg-14 spread it into the column's middle.

.. code-block:: text

   step                         time      threads
   synthesis                    3 min     1
   floorplan                    18 min    7   (regions hook 13.6 min; 56 s in the same step since 0177961)
   global placement             20 min    7
   resize, detailed placement   25 min    7   (setup met with ideal clocks, HPWL 1,395,266 um)
   clock tree and its repair    69 min    7   (beside the partition's flow and a second top)
   pin access, global route     43 min    7   (15 extra rounds)

Run beside the partition's flow, ORFS started the top's placement again from
synthesis, because the new views' LEF was newer than 1_synth.odb (ORFS makes
each stage depend on ADDITIONAL_LEFS). The rerun was stopped, and the finished
placement files were given new dates in stage order.

Tree
----

.. code-block:: text

   clock core_clk: mean insertion 606.5 ps, register spread 114.6 ps at the slow corner
   clock rx0_clk: mean insertion 365.1 ps, register spread 7.9 ps at the slow corner   (rx1 to rx7 alike)
   clock cfg_clk: mean insertion 369.1 ps, register spread 169.9 ps at the slow corner
   clock core_clk: u_port0/core_clk at 335.4 ps, 262.0 ps ahead of its 1 registers (lead wanted 261.1)
   clock core_clk: u_port1/core_clk ... u_port7/core_clk 249.1 to 254.9 ps ahead (lead wanted 261.1)
   clock rx0_clk: lock-up latch scan_lockup_15_1 falls at 424.1 ps, 391.3 ps one buffer up ... then 358.5 ps
   clock core_clk: lock-up latch scan_lockup_15_0 falls at 667.6 ps ... 591.5 ps two buffers up (mean 606.5 ps)

The SLVT trunk brings partition 0's core_clk pin to its goal (cagg-19: 48.7
ps late). Each rx latch now falls within 4 ps of its clock's mean (cagg-10:
the latest register, 87 to 94 ps windows). The core_clk register spread is
114.6 ps against 100 ps of skew.

After the tree's repair, with the flow's clock wire estimate on M5:

.. code-block:: text

   setup  -61.9 ps   u_queue0.mark_valid$_SDFF_PN0_/D
   hold  -139.3 ps   u_axi.queue_data_q[2][237]$_DFFE_PP_/SI   (RSZ-0064)
   hold buffers 11,230 (cagg-14: 1,195), 818.7 um2, 4.92% of 16,626.7 um2 of cells
     scan links 9,877 (u_axi 1,821, u_packer 1,153, u_merge 790), macro pins 378,
     ports 132, crossings 84, other 759            (make report-hold-top on 4_cts.odb)

The worst setup path, read again on the tree's database with the flow's M5
clock wire estimate (a session of its own, slow corner), starts at partition
0's core_clk pin, which the SLVT trunk reaches at 380.6 ps. The partition's
view puts q_valid out 535.7 ps later; nine gates and a wire of 104 ps between
two placement buffers follow before queue 0's mark_valid, whose clock arrives
at 575.5 ps:

.. code-block:: text

   u_port0/core_clk (cagg_port)                        380.6
   u_port0/q_valid (cagg_port)                 535.7   916.3
   _106633_ INVx2 ... _163470_ OA211x2                 1186.9   (nine gates)
   place18608/Y -> place18606/A (313 ps slew)  103.6   1324.9
   u_queue0.mark_valid$_SDFF_PN0_/D                    1435.7
   slack                                               -66.5 ps

The partition's registers launch at about the top's mean, so the cone's
placement, far from queue 0, sets this path.

The worst hold path, read again on the tree's database with the platform's
stock clock wire estimate (51 ohm/um, so its figures are pessimistic), is a
scan link from an AXI data slice behind its clock gate, whose registers stand
50 ps ahead of the mean for the port budget, into a queue data register of the
AXI master whose leaf buffer hangs 89 um from its parent: clknet_7_85__f
drives 16 leaf buffers over the AXI corner (63.2 fF). 35 clock nets of the tree
reach over 100 um from their driver, among them the register tree's upper
levels of u_core_regs and cfg_clk and the tap nets to the partitions.

Global route
------------

.. code-block:: text

   Layer   Usage    Overflow
   M2      21.74%      32
   M4      19.19%      89
   M6      27.92%     454
   Total   17.96%     577      (cagg-14: 148, in one routing cell)

   wns max -442.45     u_packer.head_data_q[152]$_DFFE_PP_/D, 3,233 endpoints
   worst slack min -159.40

The overflow gathers at x = 400 to 450 um, at the east end of the queue band
and the north strip where the queues' read buses meet the east column (read
off cagg-22's congestion report, whose placement is the same up to its
legalization). The stage's timing repair printed no progress line in 25
minutes after its first, and was stopped; the detailed route was not started,
since neither the overflow nor the timing is near closure.

The overflow sits where the packed strip meets the band, so the placement on
the wrong views is the first suspect for it and for the -442 ps; a placement
on the routed views has to be judged before anything else here. Still open as
well: the cause of the hold buffers' tenfold rise against cagg-14 and the long
upper clock nets in the AXI corner.
