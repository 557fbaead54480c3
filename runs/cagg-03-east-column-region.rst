cagg 03: the east column as a placement region
==============================================

Run 02 left the merge spread over the queue band, so this run put the merge,
the duplicate check, the packer and the AXI master in an inclusive region over
the east column (flow/cagg/regions.tcl), with the RTL of run 02 and the top
scan ports widened to 48. The region took 37,856 cells (5,822 um2 in 26,309
um2 of free column). Sharing the unnamed gates out by a breadth-first walk from
the named registers took 689 s of Tcl in the floorplan step.

The detailed placer stopped twice. With the region in place it could not
place an INVx1 well inside one of its boxes::

   [ERROR DPL-0017] cannot place instance _121101_.

The region is needed only while global placement spreads the cells, so it is
now dropped before legalization (flow/cagg/detail_place.tcl). The second
attempt left four AXI flops unplaced::

   [INFO DPL-0035]  u_axi.axi_awaddr\[17\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

They sat in the 6.5 um strip between the AXI pins and the two block buffers,
which the AXI register bank had filled. With the placer's reach raised from
500 sites and 100 rows to 1,500 and 300 the run completed (largest move 54.6
um, HPWL +10%). The buffers now stand 8.64 um higher, which gives the bank a
strip of about 15 um.

========== ============ ============== ========= ============
clock      setup WNS    setup TNS      endpoints hold WNS (FF)
========== ============ ============== ========= ============
core_clk   -860.4 ps    -527,859.5 ps  1,399     -14.0 ps
rx0-7_clk  +1,141.8 ps  0              0         +13.3 ps
ts_clk     +1,954.1 ps  0              0         -1.5 ps
cfg_clk    +4,555.0 ps  0              0         +13.4 ps
========== ============ ============== ========= ============

The merge now stays together: its worst path (-33 ps) starts at the core
reset synchronizer, whose flop drives thousands of synchronous resets through
eight levels of weak buffers. The failures are elsewhere:

- 1,024 endpoints of the AXI beat queue, from ``axi_wready`` through an AND
  chain and a 100 um buffer tree (-860 ps), since its flops were pushed along
  the pin strip.
- 158 endpoints of the packer's write data and 42 of its head data, from the
  duplicate verdict and the skid read pointer through selects of fanout 27 to
  56 on BUFx2 and BUFx3 (-111 and -189 ps).

The placement stage repairs only slew and capacitance, so these selects were
never sized for timing. The next run takes the RTL with a registered AXI
write stage and the other three register stages, and repairs setup once after
detailed placement (flow/cagg/post_detail_place.tcl).

124,667 instances, 103,241 um2 (66.4% of the core), SLVT 1.9%. Global
placement ended at a weighted routing congestion of 1.12, with 4.6% of its
tiles over, against 2.45% in run 02. The func and shift checks passed (SDC
read without warning, 16 top chains of 1,203 to 1,215 flops).
