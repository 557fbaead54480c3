cagg 21: the top rebuilt from a clean folder, to its global route
=================================================================

The build machine was replaced, so the top was built again from synthesis on
the committed flow (31c8272, with the changes of ccc71e1 and 0177961, which do
not act on it): the full pin plan, M5 straps at 4.32 um, SLVT trunks and
lock-up latches moved up their branch in rounds. It is the first whole run of
all of these together. Floorplan and placement used views of the placed
partition, and the tree and global route views of the routed partition before
its ECO, read on its SPEF, so that the top could start before the partition
was done. Both have the final LEF (the same text).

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

Still open: the cause of the hold buffers' tenfold rise against cagg-14, the
long upper clock nets in the AXI corner, the read bus overflow at the band's
east end and the -442 ps on the packer's head data.
