cagg 04: register stages and a setup repair at placement
========================================================

This run took the RTL of commit 0095d81 (a registered AXI write stage, the
idle-timeout, watermark and late-flag compares split over two stages, the
packer's free count held before a pad) with 48 scan ports, the east column
region of run 03 dropped before legalization, the block buffers raised to
17.28 um, and one setup repair after detailed placement
(flow/cagg/post_detail_place.tcl). Synthesis gave 99,194 cells and 19,872
flops; placement 126,171 instances.

========== ============ ============= ========= ============
clock      setup WNS    setup TNS     endpoints hold WNS (FF)
========== ============ ============= ========= ============
core_clk   -145.2 ps    -16,876.2 ps  411       -13.8 ps
rx0-7_clk  +1,141.1 ps  0             0         +13.3 ps
ts_clk     +1,969.2 ps  0             0         -1.7 ps
cfg_clk    +4,551.4 ps  0             0         +13.4 ps
========== ============ ============= ========= ============

Against run 03, core_clk went from -860.4 ps over 1,399 endpoints to -145.2
ps over 411. The idle-timeout and late-flag compares no longer appear, and the
merge has 21 failing endpoints (key registers and beat count), none worse than
-11.9 ps.
What remains, by endpoint group:

=================================== ========= ========= ===========================
endpoints                           count     worst     start
=================================== ========= ========= ===========================
u_axi.axi_wdata (W output register) 233       -145.2 ps axi_wready
u_packer.head_data_q                28        -80.0 ps  u_packer.skid_read_q
u_packer.half_q                     33        -41.5 ps  u_packer.placed_units
u_axi.queue_data_q                  69        -17.8 ps  u_axi.land
u_dedup.forward_entry_q             20        -9.0 ps   u_dedup.check_age_q
=================================== ========= ========= ===========================

.. code-block:: text

   Startpoint: axi_wready (input port clocked by core_clk)
   Endpoint: u_axi.axi_wdata[23]$_DFFE_PP_
                           430.00  430.00 ^ input external delay
        2    8.63   15.93   23.35  484.74 ^ input90/Y (BUFx12f_ASAP7_75t_SL)
        2   13.67   64.97   41.38  537.58 v _097993_/Y (AO21x2_ASAP7_75t_SL)
       35   40.33   46.34   50.44  770.97 v place17832/Y (BUFx6f_ASAP7_75t_SL)
        1    4.53   37.75  153.37  924.33 v _100050_/Y (OR3x2_ASAP7_75t_SL)
                                  -145.16   slack (VIOLATED)

The W output register now holds the only loads of ``axi_wready``, but they
are 256 data flops spread along 120 um of AXI pins, and the 370 ps left after
the input budget does not cover the enable tree across them. A load enable
that depends on the ready of the same cycle cannot be avoided while each
register holds the beat on the bus. Two output registers taken in turn, with a
registered select in front of the pins, would leave ``axi_wready`` only the
select and the valid flags; the register not on the bus is then reloaded a
cycle later from a registered flag. The packer's head and half-word selects
start at single flops whose buffer trees reach 19 to 39 loads a level across
the column, and need duplicated select registers.

The placement picture (doc/images/cagg_placed.png) shows the east column used
only along its west side: the region's cells pile against its west edge, pulled
toward the queues, and the eastern 40 um hold little besides the duplicate
table. The column can be narrowed in the next floorplan.

The setup repair took 449 s and sized 577 cells, inserted 23 buffers and
cloned 11. It could not get below -320.9 ps on scan-in pins such as
``u_time_base.ts_gray[9]/SI``, since the flow leaves ``scan_en`` free: those
paths run between trees in the lock-up order and are timed in shift only.

126,171 instances, 103,466 um2 (66.6% of the core), SLVT 2.0%. Global
placement ended at 4.30% of its tiles over (weighted congestion 1.11). The
16 top chains hold 1,226 to 1,237 flops. The func and shift checks passed
(SDC read without warning, 27 macros legal, supplies connected). The run took
79 minutes on 4 threads, 13 of them in the macro placement step, which
sources the region script.
