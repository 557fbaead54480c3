cagg 08: top rebuilt on the reset synchronizer change, clock tree to plan
========================================================================

The top was synthesized and placed again on the RTL of db12ce7, in which only
the reset synchronizer's two flops take the raw reset. It ran on 10 and 11
threads with the partition views of cagg_port-08 (the views of cagg_port-09
were not ready when the tree started; their insertion differs by under 6 ps).
Synthesis gave 96,529 cells and placement 123,488 instances (66.4% of the free
core, standard cells 15,486 um²). The placement stage's setup repair ended at
+0.3 ps (func SDC, ideal clocks).

The tree was built with the hook of e7d7caa (flow/post_cts.tcl), 58 minutes
on 11 threads. The first attempt, with d2b50d7, stopped in the hook after 44
minutes: a partition pin had been tapped from another tap buffer's net, which
a trunk then replaced.

What changed against cagg-07
----------------------------

The cause named in cagg-07 was wrong. Measured on its saved tree, the five
clock gates' registers sat 3 to 36 ps behind the clock's mean, not ahead. The
spread came from the taps: each tap buffer stood at its macro, so a low tree
net (down to level 4) carried up to 150 um of wire to it, and every register
below that net ran late. Moving the tap buffers of cagg-07's tree to their
nets' drivers took the core_clk register spread from 176 to 114 ps and its
mean from 631 to 600 ps, with nothing else changed.

The hook now places each tap buffer at its net's driver, gives a pin that no
tree net within 150 um serves early enough a buffer chain from the port, and
pads early pins with delay stages in rounds. The insertion chains at the ports
are corrected in a second round.

An attempt to pull in late leaf buffers was tried on cagg-07's tree and
dropped. One BUFx24 of the AXI master's area drives 21 leaf buffers over
60 um, and its registers run about 90 ps behind. Moving late leaves up their
branch left the spread at 117 ps, and copying the loaded parent made those
leaves 177 ps late, since the copy hung another long wire on the net above.

Results at the slow corner
--------------------------

.. code-block:: text

   clock core_clk: 1 delay stages, mean insertion 570.4 -> 596.9 ps at the slow corner (target 600)
   clock core_clk: u_port0/core_clk gets a trunk of 8 buffers from the port
   clock core_clk: u_port0/core_clk at 389.1 ps, 207.8 ps ahead of its 1 registers (lead wanted 199.7)
   clock core_clk: u_port5/core_clk at 407.6 ps, 189.2 ps ahead of its 1 registers (lead wanted 199.7)
   clock core_clk: u_queue7.u_ram_low.u_macro/clk at 571.9 ps, 25.7 ps ahead of its 138 registers (lead wanted 50.0)
   clock core_clk: mean insertion 600.4 ps, register spread 89.3 ps at the slow corner
   clock rx0_clk: mean insertion 361.4 ps, register spread 65.4 ps at the slow corner
   clock rx3_clk: mean insertion 339.9 ps, register spread 61.2 ps at the slow corner
   clock cfg_clk: mean insertion 313.5 ps, register spread 107.2 ps at the slow corner

======================================== ================ ================
figure                                   cagg-07 (cts4)   cagg-08
======================================== ================ ================
core_clk mean insertion                  629 ps           600.4 ps
core_clk register spread (top only)      177 ps           89.3 ps
partition core_clk pins, off their lead  up to 133 ps     up to 11 ps
SRAM clock pins, lead (wanted 50 ps)     -52 to 45 ps     26 to 49 ps
rxN_clk mean insertion                   338 to 341 ps    340 to 362 ps
setup after repair (func)                -27.1 ps         -19.4 ps, 1 endpoint
hold after repair (scan_en free)         -136.2 ps        -101.1 ps
======================================== ================ ================

The register spread counts the top's registers only. Each partition adds its
own core_clk spread (63 ps in cagg_port-09) around its pin, so the window of
100 ps over both levels is not met yet; the clock report on the routed
hierarchy gives the figure.

The receive chains come in stages of about 22 ps, so rx0, rx1, rx2 and rx4
took 13 stages and 361 ps, the others 12 and 340 ps.

Setup after the repair misses by 19.4 ps at one endpoint
(``u_queue0.mark_valid``). Hold repair with scan_en free stopped at -101.1 ps
(RSZ-0064) after 516 buffers, with 12.8 ns of negative slack left, all on
scan inputs of ``u_axi.queue_data_q``: these flops sit under the overloaded
BUFx24 named above and capture 90 ps late from chain neighbours on earlier
leaves. They are left for an ECO with delay cells on the scan inputs.

Global route
------------

Global routing started on this tree with 11 threads and GLOBAL_ROUTE_ARGS
of c5dd840 (15 overflow iterations, congestion allowed). Pin access took 10
minutes. Two hours and ten minutes in, the router was in its third round of
15 extra iterations, having dropped the non-default rule of clock nets
between rounds to free tracks, and it had printed no overflow figure yet. It
was stopped there with the session, so this run has no routing result. The
placement picture shows where to look: the merge packs densely along the
east column's west edge, the rest of the column is nearly empty, and the
channels between the queue SRAMs are full.
