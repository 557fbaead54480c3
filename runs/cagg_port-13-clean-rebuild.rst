cagg_port 13: the partition rebuilt from a clean folder
=======================================================

The build machine was replaced, so every level was built again from the
committed files. cagg_port-13 is the partition on 0177961 from synthesis to
its ECO, alone on 8 threads for most of the way. It is cagg_port-12's flow,
with the lock-up latch moved up its branch.

.. code-block:: text

   synthesis to GDS (base)          1 h 06 min   (detailed route 39 min)
   ECO first round                  47 min       (one net without a guide, so every net was routed again)
   ECO second round                 stopped, see below
   views, three corners             2 min
   own reports                      5 min
   sign-off, 4 jobs                 about 35 min

The ECO's second round stopped exactly as in cagg_port-12, on the same pin,
in its detailed route's second iteration:

.. code-block:: text

   eco cells: 25
   eco nets: 678, 626 of them on neighbouring cells
   [ERROR DRT-1231] Pin u_fifo_read.buffer_q\[0\]\[98\]$_DFF_P_/SI does not have access point
   detailed route stopped on DRT-1231: 23687 nets routed again from their guides
   iterations 0 to 5: 9,316  3,085  2,702  1,949  1,927  1,925 markers, then 1,925 to iteration 64

The reroute of every net in the same session did not converge, so the round
was stopped, and the first round's database was reported and streamed again
(3.5 minutes). The second round is now optional (PORT_ECO_SECOND_ROUND), since
the first round already meets hold at every corner:

.. code-block:: text

   flat timing (make reports-port)   setup WNS    hold WNS
   func, SS                           +43.1 ps     +33.3 ps
   func, FF                          +229.3 ps     +11.8 ps
   shift, FF                                       +10.0 ps

The project's reports all pass on this database. The core_clk window with the
register file read clocks is 80.0 / 70.2 / 65.4 ps at SS / TT / FF, the same
figures as cagg_port-12, and hold buffers are 5.32% of the cell area.

The sign-off ends SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 69.808 ps (at most 60), scan_lockup_0_0/CLK; 1 of 4114 pins over
         fail slew/shift/TT: 69.808 ps (at most 60), scan_lockup_0_0/CLK; 1 of 4114 pins over

Every other check passes: slack 42 of 42, electrical, routing, LVS, DRC (36 of
85 windows), IR drop, equivalence, bench, gate-level simulation and coverage.

The latch had moved from its leaf to clknet_2_2__leaf_core_clk, one level up,
but stayed where it was placed. That net's driver, clkbuf_2_2__f_core_clk,
stands 28 um east of it and also drives eleven BUFx24 leaf buffers, so the
latch hung at the far end of a long and heavily loaded net. The tree's hook now
places a moved latch at the new net's driver before it measures the move
(5319fb2), and cagg_port-14 builds the partition again from its tree with that.
The same moves at the top (cagg-21, cagg-22) were made before this fix.
