cagg_port 12: the partition's lock-up latch moved up its branch
===============================================================

cagg_port-11's own clock report put the core_clk window with the register
file read clocks at 110.7 ps at SS, against 100 ps. Its latest register was
the scan lock-up latch scan_lockup_0_0 at 330.2 ps; the latest flop stood at
303.1 ps, on the same leaf net. The latch launches on the falling edge, and
through the tree the fall arrives about 27 ps after the rise at SS. Without the
latch the window would have been 83.7 ps.

The tree's hook now moves each lock-up latch that falls after its clock's mean
one buffer up its branch (aeada8e; in rounds since 3819c54). cagg_port-12 is
cagg_port-11's placement with the new tree and everything after it, on 3
threads beside other runs:

.. code-block:: text

   clock core_clk: lock-up latch scan_lockup_0_0 falls at 327.6 ps, 290.2 ps one buffer up (mean 279.8 ps): moves to clknet_2_2__leaf_core_clk
   clock core_clk: mean insertion 282.3 ps, register spread 26.4 ps at the slow corner    (cagg_port-11: 55.5 ps)

   detailed route: 0 violations after its iterations; finish and GDS

The project's clock report on the database after the first ECO round, with its
SPEF (scripts/report_clocks.tcl, one corner a session):

.. code-block:: text

   core_clk     705 registers  insertion mean  288.1 ps (274.1 to 301.5)  skew  27.4 ps
             macro u_fifo_high.u_macro/rclk            221.5 ps (-66.6 from the mean)
             macro u_fifo_low.u_macro/rclk             222.4 ps (-65.7 from the mean)
             window with macros 80.0 ps
   rx_clk      3409 registers  insertion mean  345.6 ps (335.5 to 364.5)  skew  29.1 ps
             window with macros 62.1 ps
   CLOCK REPORT PASSED

   core_clk window with macros at TT / FF: 70.2 / 65.4 ps   (cagg_port-11: 77.0 / 67.0 ps)

The ECO's second round stopped in its detailed route on a pin without access
point on a net it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fifo_read.buffer_q\[0\]\[98\]$_DFF_P_/SI does not have access point
   Error: eco_route.tcl, 199 DRT-1231

The ECO's route now takes every signal wire off and routes again from the
guides when that happens (062d492), and the ECO was started again from its
first round. Its result, its views and its sign-off run are not in this
record; cagg_port-11 stays the signed-off partition.
