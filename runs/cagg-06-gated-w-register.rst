cagg 06: clock-gated W register, registered select copies kept
==============================================================

This run placed the RTL of commit 11706a7 with the flow of run 05 on 8
threads (79 min). The W outputs now come straight from one register whose
256 data flops are clocked through four clock gates, one per 64-bit slice,
so ``axi_wready`` reaches four gate enables instead of 256 load multiplexers.
The same commit writes the top configuration registers from one registered
select each, forms the queues' watermark compares from registers ahead of the
late take from the port, loads the packer's block-buffer write data on
registered conditions only, and lets the duplicate verdict into the half-word
load through its last two gates. The synthesis canonicalize hook splits every
``*_copy_q`` register into one kept flop a bit, so the per-slice copies of
the packer selects and of the AXI queue read pointer and zero flag survive.

Synthesis gave 96,553 cells; placement 123,623 instances.

========== ============ ============= ========= ============
clock      setup WNS    setup TNS     endpoints hold WNS (FF)
========== ============ ============= ========= ============
core_clk   +1.1 ps      0             0         -14.0 ps
rx0-7_clk  +1,140.1 ps  0             0         +13.5 ps
ts_clk     +1,945.5 ps  0             0         -1.8 ps
cfg_clk    +4,465.3 ps  0             0         +13.3 ps
========== ============ ============= ========= ============

Before the setup repair after legalization, core_clk stood at -133.5 ps over
105 endpoints (against 1,084 in run 05), the worst at
``u_packer.write_data_q[164]/D``; the repair resized 67 cells and ended at
+0.9 ps. The worst path left starts at a partition's ``q_valid`` and ends at
``u_queue0.mark_stamp_q``:

.. code-block:: text

   Startpoint: u_port0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_queue0.mark_stamp_q[51]$_DFFE_PP_
                                  1.1   slack (MET)

The hold misses at FF (1,942 endpoints, worst -14.0 ps at a queue SRAM's
input) are left to the repair after the clock tree, as in earlier runs.
Global placement ended with a weighted congestion of 1.11. SLVT 1.8%,
103,283 um2 (66.5% of the core). The 16 top chains hold 1,239 to 1,241
flops. The func and shift checks passed.

Against run 05 (-172.7 ps over 1,084 endpoints) the top now meets its placed
setup target on every clock. The east column is still used mostly along its
west side (doc/images/cagg_placed.png).
