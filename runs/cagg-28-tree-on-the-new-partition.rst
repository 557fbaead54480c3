cagg 28: the top's tree on cagg_port-15's views
================================================

The partition changed with the port register fix and was built again
(cagg_port-15), so every top figure rested on older views. cagg-28 is the
committed top flow from synthesis through the tree on cagg_port-15's routed
views, in the partition's build folder, on 7 threads (beside the landing
check for its first 23 minutes). The top's own RTL and flow are those of
cagg-27.

.. code-block:: text

   synthesis 2 min, floorplan 3.5 min, placement 33 min, tree and its repair 47 min

   Region merge_rows: 2783 registers of the merge, y 100 to 205 um
   clock core_clk: 58 of 58 late leaves moved, 4 buffers removed; mean 596.4 ps,
     register spread 96.8 ps at the slow corner (hook, before taps and latches)
   clock core_clk: mean insertion 606.6 ps, register spread 88.3 ps (after taps and latches)
   repair after the tree: setup -89.1 ps at u_core_regs.core_rdata[12]/D, 7 endpoints,
     TNS -0.29 ns; hold -114.7 ps at u_axi.queue_data_q[2][91]/SI, 10,245 hold buffers

   make report-clocks-top on 4_cts.odb (placement parasitics, clock RC of M5):
                          SS        TT        FF
   core_clk skew        88.3      87.9      97.2 ps   (cagg-27: 106.8, 107.8, 105.6)
   window with macros  121.6     131.0     142.5 ps   (cagg-27: 116.8, 124.4, 140.0)
   mean insertion      628.5     498.8     425.8 ps   (cagg-27: 612.7, 488.5, 419.0)
   rxN_clk window with its partition   42.2 to 56.6 ps at SS to FF
   partitions' core_clk pins 363.4 to 368.2 ps at SS, their registers
     -53.0 to +50.5 ps from the mean; SRAM clock pins -19.3 to -66.1 ps from it

The register skew fell below the 100 ps budget at every corner, but the
window with the SRAMs and the partitions' registers still misses it (MISS in
the report at each corner). The hold repair after the tree placed 10,245
buffers against cagg-27's 8,475, and the setup left after the repair is at a
register-port read data flop instead of a clock gate's enable.

The tree stage's report (4_cts_final.rpt) reads a worst slack of -975 ps,
on a scan link from a lock-up latch in core_clk to u_rx_stage0.rx_err/SI in
rx0_clk, timed across the two clocks. The flow's SDC leaves scan_en free so
that scan links get hold repair. In the sign-off's func mode scan_en is held
at 0, and in shift both ends run on scan_clk, so that figure is not one that
the sign-off reads; it was not checked further here.

The placed top picture (doc/images/cagg_placed.png) is this tree.

Global route
------------

The global route then ran on 14 threads (make grt-top). Its routes before
the repair were saved after 31 minutes (global_route itself 20 minutes):

.. code-block:: text

                          cagg-28          cagg-27
   overflow (total)         342              153
     M6 / M4 / M5 / M2    290 / 48 / 3 / 1   130 / 22 / - / -
   wire length          2,067,663 um     2,080,318 um
   setup before repair   -332.9 ps        -355.6 ps
   TNS before repair     -110.9 ns        -130.2 ns
   hold before repair    -241.9 ps        -267.3 ps

   report_clocks.tcl with CLOCK_PARASITICS=global_routing on 5_1_grt_unrepaired.odb:
                          SS        FF
   core_clk skew       260.8     250.3 ps    (cagg-27: 272.3, 228.0)
   window with macros  327.9     306.7 ps
   mean insertion      787.9     559.7 ps    (cagg-27: 734.8 at SS)

The tree's balance on the estimate is lost on the routes in the same way as
in cagg-27, so the clock routes still have to be made before the signal nets
and kept. The overflow doubled on M6, in a few routing cells. The repair
after the global route was started and stopped before it ended, so this run
has no repaired figures, no detailed route and no sign-off.
