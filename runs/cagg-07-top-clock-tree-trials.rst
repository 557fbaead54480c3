cagg 07: first clock trees of the top
=====================================

These runs built the top's clock tree on the placement of run cagg-06, with
the partition views of the routed partition (cagg_port-06b; the rebuilt
partition's views came later). The SRAM and partition clock pins are taken
off before the tree and tapped after it (flow/post_cts.tcl): the SRAMs 50 ps
ahead of the registers that drive them, each partition pin ahead by the
partition's own insertion in its slow view (222 ps for core_clk, 284 ps for
rx_clk). core_clk was built to 600 ps and each rxN_clk to 350 ps. The
fourth trial saved its database (4_cts.odb, flow of 74d6738, 61 min on 8
threads).

======= ============================================= ===================================
trial   change                                        result
======= ============================================= ===================================
cts1    first settings                                stopped by hand: one stage or tap
                                                      candidate per parasitics estimate
                                                      (20 s each) took 8 min a clock
cts2    stages and taps in rounds, one estimate       setup -36.0 ps after repair; hold
        a round                                       stuck at -132.6 ps (94 buffers);
                                                      DPL-0036 in legalization
cts3    setup repaired with scan_en held, hold with   setup -27.1 ps over 112 endpoints;
        it free; partitions lined up with the         697 hold buffers, hold still
        clock's mean                                  -164.9 ps; DPL-0036 again
cts4    legalization reach of the placement stage     setup -27.1 ps over 112 endpoints;
                                                      697 hold buffers, hold -136.2 ps
                                                      at a scan link; legalized
======= ============================================= ===================================

What the trees gave at the slow corner (cts3, before repair):

.. code-block:: text

   clock core_clk: 1 delay stages, mean insertion 570.4 -> 596.9 ps at the slow corner (target 600)
   clock rx0_clk: 12 delay stages, mean insertion 64.5 -> 338.0 ps at the slow corner (target 350)
   clock core_clk: u_port2/core_clk tapped from clknet_1_0_2_core_clk_regs, 370.9 ps, 226.1 ps ahead of its 1 registers (lead wanted 221.8)
   clock core_clk: mean insertion 628.7 ps, register spread 177.0 ps at the slow corner
   clock rx0_clk: mean insertion 340.1 ps, register spread 62.1 ps at the slow corner

The receive clocks meet their plan (338 to 341 ps, 61 ps of spread against
80 ps). core_clk does not: its registers spread over 177 ps against 100 ps.
The tree builder puts the five clock gates (the configuration bank's and the
four of the W data register) on a macro tree of their own, two levels deep,
while the register tree is 11 to 12 levels deep:

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 5
   [INFO CTS-0102]  Path depth 2 - 2
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 19201
   [INFO CTS-0102]  Path depth 11 - 12

So the 395 gated registers run well ahead of the rest. The tree builder's
``-balance_levels``, tried in cts3 and cts4, is obsolete in this version
(CTS-0132) and changed nothing. This shows twice: the
worst setup path before repair ends at a W gate's enable
(``u_axi.g_wdata[0].u_gate.u_icg/ENA``, -182.7 ps), and the hold misses that
the repair cannot mend are scan links from a gated register into an ungated
one (``u_axi.queue_data_q[2][206]/SI``, -164.9 ps). The next tree should
hang each gate's clock pin on the register tree at the depth that lines its
registers up with the rest, as the SRAM taps do, and only then repair hold.

Two partition pins (u_port0, u_port1) found no tree net early enough within
150 um and sit 89 and 157 ps ahead instead of 222 ps. Several queue SRAMs
came out up to 52 ps after their registers, since the tree nets near them
are late.

Each trial took about an hour on 8 threads, most of it in the taps (finding
the input registers of each SRAM) and in the repairs.

Global routing of the cts4 database was started on 8 threads. After 24
minutes it was still in the router's extra iterations to remove overflow (6
of 30 done), so the top's congestion after the tree is not known yet; it
needs the gate taps above before it is worth routing in detail.
