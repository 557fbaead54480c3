cagg 05: two W registers taken in turn
======================================

This run placed the RTL of commit 026063d (W data from two registers taken in
turn behind a registered select, the packer's head and half-word selects
registered a cycle ahead) with the flow of run 04 and the setup repair that
reads the committed SDC (9de3f77). The W last flags' reset (65556e7) came
after it. Synthesis gave 98,505 cells; placement 125,616 instances.

========== ============ ============= ========= ============
clock      setup WNS    setup TNS     endpoints hold WNS (FF)
========== ============ ============= ========= ============
core_clk   -172.7 ps    -72,135.3 ps  1,084     -13.9 ps
rx0-7_clk  +1,141.6 ps  0             0         +13.3 ps
ts_clk     +1,951.9 ps  0             0         -1.9 ps
cfg_clk    +4,493.1 ps  0             0         +13.1 ps
========== ============ ============= ========= ============

.. code-block:: text

   Startpoint: u_axi.beat_select_q$_SDFF_PN0_
   Endpoint: axi_wdata[32] (output port clocked by core_clk)
                               -172.7   slack (VIOLATED)

The input side is gone from the list: ``axi_wready`` now loads only the select
and the valid flags. The miss moved to the output side. The registered select
drives 256 output multiplexers spread along 120 um of AXI pins, and its tree,
the multiplexer and the wire to the pin do not fit in the 423 ps that the
430 ps output budget leaves. The setup repair ended at -168.3 ps
(``RSZ-0062``) with 1,075 endpoints, most of them W data ports. The per-slice
copies of the select that the RTL declares are merged by synthesis, so one
register drives the whole tree.

Against run 04 (-145.2 ps over 411 endpoints) this is worse. The next step
is to keep the select copies apart in synthesis and place each next to its
64 pins, or to return to one W register and move the W data flops under their
pins with a shorter enable tree.

SLVT 2.5%, 103,561 um2 (66.6% of the core). The 16 top chains hold 1,245 to
1,254 flops. The func and shift checks passed.
