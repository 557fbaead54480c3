cagg 24: late leaves moved to earlier tree nets
===============================================

cagg-23's tree left core_clk's register skew at 171.8 ps at SS, with the
AXI corner's leaves 50 to 80 ps after the mean and one leaf 133 ps after it
on a 300 um branch (see cagg-23). cagg-24 is cagg-23's placement with the tree
hook of 7f4d252 (CTS_LATE_LEAF_PS = 25 at the top), 6 threads beside other
runs; the tree step took 72 minutes.

.. code-block:: text

   clock core_clk: 61 leaves more than 25.0 ps after the mean of 598.1 ps
   clock core_clk: leaf clkbuf_leaf_930_core_clk_regs 126.4 ps after the mean, -4.3 ps from clknet_6_40_0_core_clk_regs
   clock core_clk: leaf clkbuf_leaf_900_core_clk_regs 71.4 ps after the mean, -31.6 ps from clock_gate_delay_u_axi_g_wdata_0__u_gate_u_icg_pad_1_out
   clock core_clk: 60 of 61 late leaves moved, 7 buffers removed; mean 596.8 ps, register spread 132.4 ps at the slow corner

   repair after the tree: setup -57.4 ps (cagg-23: -58.9 ps) at u_axi.g_wdata[3].u_gate.u_icg/ENA,
     488 endpoints (557); hold -118.4 ps (-119.9 ps) at u_axi.queue_data_q[2][188]/SI,
     TNS -13.6 ns (-14.8 ns)

   report_clocks.tcl at SS on the tree's database (placement parasitics):
   core_clk 18,792 registers, mean 631.0 ps (571.9 to 704.3), skew 132.4 ps (cagg-23: 171.8 ps)
     window with the partitions and SRAMs 139.4 ps (194.1 ps)

The leaves' distribution after the move (a script on the tree's database,
not committed), in 10 ps bins of lag behind the mean:

.. code-block:: text

   -70: 1   -40: 1   -30: 12   -20: 155   -10: 429   0: 226
    10: 49   20: 29   30: 33    40: 18    50: 6

Two causes of what is left stand out. Eight AXI leaves moved onto nets that
feed a clock gate's delay stages and came out up to 65.7 ps early, since
their load shifts that gated branch too; and 57 leaves are still 30 to 60 ps
late, some of them because the first pass loaded their upper nets with moved
leaves. The next change (cagg-26) keeps clock-gate nets out of the
candidates, runs a second pass over the leaves that are late after the first,
and pads leaves that run more than 25 ps early.

Hold after the tree's repair changes little (-118.4 against -119.9 ps): its
worst paths stay the scan links from the AXI master's gated slices into its
queue data registers.
