Run history of the README, up to cagg-10's full sign-off
========================================================

The README's status section and results table as they stood at commit
5554793, before the README was cut down to the figures that stand. Each
figure names its run and commit. Newer runs have their own records in this
folder.

.. code-block:: text

   ## Status

   The design is not signed off. The RTL is frozen at db12ce7: from then on an
   RTL change needs a reason from a report, a review or a failing test.

   The partition is signed off: rebuilt as cagg_port-11 from the same RTL with
   every RTL register kept under its own name in synthesis (no state machine
   re-encoding, no register folded into a register file's read port, register
   arrays mapped before the optimizer renumbers them, the RTL's duplicate
   registers kept apart), its full sign-off run ends SIGNOFF PASS, with its
   figures recorded in runs/signoff.csv. Its own clock report still misses the
   core_clk window with the register file read clocks at SS (110.7 ps against
   100 ps; signoff/pending).

   The top is not. Its first pass (run cagg-10) is routed however dirty. With
   its GDS merged again with cagg_port-11's layout (the partition's LEF is
   unchanged), one uninterrupted full sign-off run ends SIGNOFF OPEN: 22
   checks pass, levels and goals among them, and size, electrical, slack,
   lvs, routing, drc, clocks and record stay open, each with its figure in
   signoff/pending. Since that first pass the floorplan and the global route
   have been cured, run by run:

   - cagg-11 cut the rows out of the channels beside the partitions, and
     cagg-13 cut the grid's M6 straps back over the queue SRAMs, which had
     taken about a fifth of the only east-west layer there (858 and then 296
     overflow, all at the queue band's east end).
   - cagg-15 and 16 changed only the global route's settings, on cagg-13's
     tree: M4 derated 0.05 and M5 to M7 not at all, as the router asked
     (GRT-0704), and the clock nets on M5 to M7, which had crowded onto M4 and
     detoured beside the east column. The global route ends with no overflow
     in 12 to 14 minutes, and slack on the global routes went from -232.3 to
     -161.8 ps for setup and from -389.2 to -106.9 ps for hold.
   - cagg-17 added the flow's timing repair on the global routes to the
     top's own stage: setup -122.8 ps (one path from partition 0's q_valid to
     queue 0), hold -23.1 ps.
   - cagg-14 is the whole committed flow from the floorplan with both hooks:
     one routing cell in the strip above queue 7's SRAMs stays over capacity
     (148 overflow counted over layers), and after the repair setup is
     -91.4 ps (TNS -3.0 ns) and hold -34.0 ps on the global routes.

   A detailed route of cagg-17's database (8 threads, end iteration 10) left
   70,211 violations after its first iteration (82 minutes), against 63,626 for
   cagg-10 with its 158 overflow, and was stopped in its second. Most lie on M2,
   where the cells' pins are reached (end-of-line keep-out 12,945, shorts
   4,614), and M3 (metal spacing 5,358), so the global route's overflow is
   not what holds the router back. No top newer than cagg-10 has been routed,
   and `make signoff` has not run to its end.

   The figures below come from the runs named, on the commits named; `runs/`
   has a record of each. A run of `.ci/run` from a clean checkout of 04ec380
   passed its 13 steps in about 32 minutes (8 threads); the commits after it
   change only this README.

   | target | limit | measured | run (commit) |
   |---|---|---|---|
   | bench, all runs | pass | 24 of 24 items pass | signoff bench in .ci/run (3053e6d) |
   | release rate, backlog drain | at most 3,000 core cycles per 1,000 frames | 2,998 (one port alone 2,921) | signoff bench in .ci/run (3053e6d) |
   | drops at line rate, 64-byte frames | 0 | 0 | signoff bench in .ci/run (3053e6d) |
   | mutants caught | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 (top); 27 of 30, 18 of 20 (partition) | signoff mutants in .ci/run (3053e6d); cagg_port-11 signoff |
   | coverage | 90% of lines and of branches | 98.6% of lines, 98.0% of branches (top); 96.7% and 95.8% (partition) | signoff coverage in .ci/run (3053e6d); cagg_port-11 signoff |
   | protocol models | no error, under 5 min each | release 11.7 M states, liveness 4.5 M, duplicate pipeline 0.27 M: all pass | make model (194ebe0) |
   | partition instances | about 22,000 | 24,214 standard cells after the ECO (21,735 after synthesis), RULES = 4 | cagg_port-11 (fb22826) |
   | partition utilization | 55% | 54.3% placed, 59.1% routed, on 45.36 x 162 um | cagg_port-09 (db12ce7) |
   | partition setup, SS | met | func +55.7 ps, shift +237.5 ps | cagg_port-11 signoff (a692006 and its record) |
   | partition hold, FF | met | func +14.6 ps, shift +9.6 ps | cagg_port-11 signoff |
   | partition clock trees, SS | rx_clk 350 ps, skew 80 ps; core_clk share of 600 ps | the sign-off's clocks check passes (core_clk 286.1 ps, rx_clk 344.4 ps); own report: rx_clk window with the write clocks 63.9 ps; core_clk skew 57.2 ps, window with the read clocks 110.7 ps at SS (miss), 77.0 ps at TT | cagg_port-11 signoff, make report-clocks-port |
   | partition crossings, slew | pass | pass (the reset synchronizer and the 7 slew pins are closed) | cagg_port-09 and 09c signoff (e7d7caa, b6803f6) |
   | partition routing, LVS | clean | 0 router markers, LVS clean | cagg_port-11 signoff |
   | partition DRC, IR drop | clean, 1% | 0 judged markers (36 of 85 windows), 0.20% | cagg_port-11 signoff |
   | partition full sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, the rest not applicable; figures recorded in runs/signoff.csv | signoff run signoff/cagg_port.toml --record on cagg_port-11 (flow of fb22826, pending list of a692006) |
   | top instances | about 17,000 | 113,436 standard cells after the tree (96,529 after synthesis) | make report-cells-top on cagg-09's tree (d1d6e2e) |
   | top placed setup, SS | within about 5% | +0.3 ps after the placement repair (func, ideal clocks) | cagg-09 (e662b8d) |
   | SLVT share | at most 35% | partition 5.24% of cells after the ECO, top 2.6% after the tree | make report-cells-port on cagg_port-11, make report-cells-top on cagg-09's tree (d1d6e2e) |
   | hold buffers | 8% of standard-cell area (partition), 10% (top) | partition 5.33% (2,537 buffers), top 5.62% after the tree | make report-cells-port on cagg_port-11, make report-cells-top on cagg-09's tree (d1d6e2e) |
   | scan chains | partition 4, every chain under 1,500 flops | partition 4 of 996 or 997 flops; top 16 of 1,239 to 1,241 | cagg_port-08, cagg-06 |
   | scan shift simulation | every chain | partition after its ECO: 4 chains pass with the shift SDC's hold exceptions held at X; top after its tree, with the ECO'd partitions: 48 chains pass (1,807 shift cycles) | make scan-shift-port-routed on cagg_port-11, make scan-shift-top on cagg-09's tree (d1d6e2e) |
   | four-state reset run | no control output unknown | top 71 and partition 6 outputs known after reset | make four-state in .ci/run (3053e6d) |
   | early sign-off | pass | both levels SIGNOFF PARTIAL with lock, sdc, constrained, exceptions passing | .ci/run (3053e6d) |
   | top logic checks | pass | structure 7 of 7, crossings 14 of 14, rtl 6 of 6 on the placed top | signoff --only (4740654) |
   | top clock trees | core_clk 600 ps at SS, skew 100 ps at every corner; rx_clk 350 ps, skew 80 ps | core_clk 609.7 ps at SS; top registers' skew 97.1 / 112.8 / 126.1 ps at SS / TT / FF; window with the partitions' registers and the SRAM pins 153.5 / 158.0 / 165.2 ps; rx clocks 344 to 367 ps, windows 89.8 to 94.3 ps at SS (estimated parasitics) | make report-clocks-top on cagg-09's tree (d1d6e2e) |
   | top clock trees, routed | as above | core_clk mean insertion 1,089.5 ps at SS (590.1 to 1,295.0), skew 704.9 / 670.4 / 649.7 ps at SS / TT / FF, window with macros 751.3 ps at SS; rx windows 87.3 to 94.1 ps at SS | make report-clocks-top on cagg-10's routed top (4ece0cb) |
   | top routed timing, the flow's final report | setup and hold met | setup -886.4 ps (TNS -1,139.8 ns, 5,551 endpoints), hold -578.8 ps (TNS -1,030.5 ns, 6,136 endpoints), clock skew 794 ps; the flow's own drop analysis 0.79% | cagg-10 6_report (4ece0cb) |
   | top after the tree | setup and hold met | setup -34.5 ps at one endpoint (u_queue0.mark_valid); hold -121.8 ps, TNS -15.1 ns, on scan inputs of the AXI master's data registers | cagg-09 (061443a) |
   | top global route | no overflow | 158 after 15 extra iterations (M4 142, M6 15, M7 1), 2,540 s on 14 threads; slack on the global routes: setup -738.9 ps at SS, hold -508.6 ps at FF, 4,593 setup endpoints under zero | cagg-10 (0775cb5) |
   | top global route, channels cleared | no overflow | 858 after 15 extra iterations (M4 652, M6 136), 2,653 s on 12 threads; slack on the global routes: setup -336.9 ps, hold -375.7 ps; placement probe (five extra iterations) 2,115 against cagg-10's 2,574; a taller die (cagg-12) read 14,179 in the probe and was reverted | cagg-11 (e35a272), cagg-12 (working tree, not kept) |
   | top global route, no M6 straps over the queue SRAMs | no overflow | 296 after 15 extra iterations (M4 236, M6 44), all in the strip above queue 7's SRAMs next to the east column; slack on the global routes: setup -232.3 ps (TNS -24.6 ns), hold -389.2 ps; probe on the placed database 634 | cagg-13: flow/cagg/band_straps.tcl (1e0b7ba) on cagg-11's placement and tree |
   | top global route, layer settings | no overflow | none after 11 extra iterations (M4 derated 0.05, M5 to M7 not), 691 s on 6 threads; with the clock nets on M5 to M7 none after 12, 826 s; slack on the global routes: setup -227.4 ps, hold -136.2 ps, then -161.8 ps and -106.9 ps | cagg-15 (a71e20a) and cagg-16 (aaf0d89) on cagg-13's tree |
   | top global route with repair | no overflow; setup and hold nearly met | no overflow before the repair; after it setup -122.8 ps (TNS -291.6 ps, one path from partition 0's q_valid into queue 0), hold -23.1 ps (TNS -57.8 ps); repair 3,239 s on 5 threads | cagg-17 (078efe1) on cagg-13's tree |
   | top whole flow to global route | no overflow; setup and hold nearly met | 148 overflow over layers in one routing cell (x 414 um, y 272 um, above queue 7's SRAMs); before the repair setup -220.0 ps, hold -60.7 ps; after it setup -91.4 ps (TNS -3.0 ns), hold -34.0 ps; core_clk after the tree 611.2 ps, register spread 140.9 ps at SS | cagg-14 (flow of 078efe1 from the floorplan) |
   | top detailed route | clean | 13,381 router markers after the router's iterations 0 and 1 (1,502 shorts, most in the AXI strip and at the merge column's north end), 9,003 s on 14 threads; on cagg-17's global routes the first iteration left 70,211 violations in 82 minutes on 8 threads (M2 end-of-line keep-out 12,945, M2 shorts 4,614, M3 spacing 5,358), and the second had 53,961 at 30% of its way when the route was stopped | cagg-10 (4ece0cb); cagg-17 |
   | top full sign-off | SIGNOFF PASS | SIGNOFF OPEN in one run of 1 h 51 min. Pass (22): lock, design, bench (24 of 24), coverage, mutants, gatesim (22 of 22), equiv, rtl (6 of 6), structure, crossings (14 of 14), placement, macros (19 of 19), grid, power, ir, corners, parasitics, sdc (30 of 30), constrained (19 of 19), exceptions (3 of 3), levels, goals. Open: size (88,082 cells, at most 51,000), electrical (slew on 7,549 pins, worst 1.838 ns at a top scan input; 21 pins over capacitance), slack (15 of 42: setup -886.4 ps at SS, hold -592.8 ps at FF in func; output hold of axi_wdata -343.8 ps and of scan_out -424.6 ps at SS), lvs (592 shorts, VDD to VSS among them), routing (12,614 rule violations), drc (1,777 judged markers on 325 of 1,624 windows), clocks (core_clk port skew 0.489 ns against 0.043 ns; clock slew 206.6 ps at TT on 21 pins), record (no row in runs/signoff.csv). Every one is in signoff/pending | signoff run signoff/cagg.toml -j 12 on cagg-10 with cagg_port-11's layout merged into its GDS (48058b0; record in runs/cagg-10) |
   | top flat timing, routed | met in every mode and corner | func: core_clk setup -886.4 / -622.5 / -482.5 ps and hold -552.0 / -577.2 / -592.8 ps at SS / TT / FF; cfg_clk hold -106.6 to -141.4 ps; rx clocks' hold -1.1 to -3.4 ps at FF; shift: scan_clk hold -483.4 ps at SS, -407.1 ps at FF | make flat-timing on cagg-10 (65112e0) |
   | top scan shift, routed | every chain | 48 chains pass (1,807 shift cycles, 1,495 s) | make scan-shift-top-routed on cagg-10 (65112e0) |

   Open items:

   - The top's routing is not clean. The first pass (run cagg-10) left 158
     overflow after its global route and met it by long detours, the core_clk
     trunk among them; its detailed route ended after two iterations with
     13,381 router markers, and its sign-off fails routing, drc and lvs. The
     global route is now cured on cagg-13's tree (cagg-15 to 17: no overflow,
     timing repaired on the global routes), and the whole flow from the
     floorplan (cagg-14) leaves one routing cell over capacity above queue 7's
     SRAMs. The detailed router's first iteration on cagg-17 still leaves about
     70,000 violations, most on M2 and M3 where the cells' pins are reached:
     where they gather has not been read yet. A full detailed route of the top,
     make eco-top (buffers on the top's own scan inputs, delay-cell chains for
     the scan inputs that the hold repair leaves short) and `make signoff` to
     its end have not run.
   - The top's scan inputs scan_in[32] to scan_in[47] meet a scan flop with no
     buffer; the sign-off's slew check reads 1.838 ns at the worst of them.
     make eco-top buffers them.
   - In shift, the sign-off times hold at the scan flops' D pins too (the
     Liberty's D hold arc without a condition stays on with scan_en at 1): the
     top's worst shift hold, -552.0 ps at SS, is the same D path as its worst
     func hold. The shift session of the ECO repairs hold with scan_en free,
     which takes these D paths in as well.
   - The top's clock windows miss (signoff/pending): on the routed first pass
     core_clk's mean insertion is 1,089.5 ps at SS with 704.9 ps of register
     skew, and the sign-off's port skew of core_clk is 0.489 ns against
     0.043 ns; after the tree it had been 609.7 ps with a window of 153.5 to
     165.2 ps (cagg-09). Each receive clock's window is 87.3 to 94.1 ps, its
     latest register a scan lock-up latch. cagg-11's tree, with the channels
     cleared, spreads its registers over 178.0 ps at SS (cagg-09: 97.0 ps), and
     cagg-14's over 140.9 ps.
   - Hold at the top: the AXI master's data registers in the 16 um strip under
     the block buffers are clocked up to 75 ps behind the mean at SS, because
     legalization left their leaf buffers' parents up to 65 um away (no room in
     the strip). Their scan inputs miss hold by 121.8 ps after the repair. An
     experiment that moved such parents to their leaves' centre gained 9 ps of
     hold; the strip needs room for them (run cagg-09). The block buffers now
     stand 8.64 um higher (cagg-11), and hold there after cagg-11's tree is
     -112.4 ps.
   - The top holds far more logic than planned: 96,529 cells after synthesis
     against 17,000 (the limit's 34,000 planned cells allow 51,000). The eight
     queues take about 36,000 cells and the merge about 19,000 (28 pairwise
     64-bit compares). The sign-off's size check will fail until this is reduced.
   - The east column is used mostly along its west side (see the placement
     picture), where the merge packs densely, and the channels between the queue
     SRAMs are full; the queue band's east-west traffic crosses the SRAMs on M6
     alone.
   - The partition's own clock report misses the core_clk window with the
     register file read clocks at SS (110.7 ps against 100 ps; 77.0 ps at TT):
     the read clocks are tapped 62 to 67 ps ahead of the registers' mean, and
     the latest register is the scan lock-up latch (cagg_port-11). Its
     sign-off's RTL check proves all but 28 of 12,847 compare points and runs
     those 28 (CRC state bits among them) over 20,000 random cycles.
   - The shift SDC's hold exceptions are shown safe by the scan shift runs, which
     hold every input and pin they name at X; the partition's own exceptions are
     applied only in the partition run.
   - Frames of 65 to 69 bytes at line rate on all eight ports need up to 0.4% more
     than the read path gives (interface specification, section Throughput).
   - A frame that starts within 8 receive cycles after its clock restarts carries the
     stamp from before the stop (interface specification, section Time input).
   - The protocol model keeps two rules that the design does not: records left in a
     port's FIFO at its reset can come out late (Lemvig-CAGG protocol models).
   - The bench cannot show the 134 ms ageing of duplicate-table entries; the
     duplicate-pipeline model covers it.
   - Mutant survivors with no better test yet: the merge's idle-advance and
     compare-tree survivors, and the others listed in the CI log.


README rows replaced by cagg-29
-------------------------------

As they stood at commit 2f45b1e, before cagg-29's global route and repair:

- hold buffers, top: 8.71% of cell area after the repair on cagg-27's global
  routes (21,109 buffers, 59.9% of them on scan links); report-hold-top on
  cagg-27's global route (64071cb).
- SLVT share, top: 3.46% after the repair on cagg-27's global routes.
- top global route: 153 overflow; setup -355.6 ps before repair, -161.3 ps
  (TNS -7.35 ns) after it; hold -28.0 ps (cagg-27). On cagg_port-15's views:
  342 overflow, setup -332.9 ps before repair, repair not run to its end
  (cagg-28).
- top core_clk skew on cagg-27's global routes: 272.3 ps at SS, 228.0 ps at
  FF (with CLOCK_PARASITICS=global_routing, 1d1b351).


README rows replaced by cagg-30
-------------------------------

As they stood at commit f754087, before cagg-30's repair:

- hold buffers, top: 9.67% of cell area after the repair on cagg-29's global
  routes (23,615 buffers, 48.0% of them on scan links); report-hold-top on
  cagg-29's global route (d9604db). That repair read its clock nets with
  pins missing from their routes.
- SLVT share, top: 3.43% after the repair on cagg-29's global routes.
- top global route: setup -149.2 ps (TNS -2.80 ns) after the repair, hold
  -0.7 ps (cagg-29, repair of d9604db).


README text replaced by cagg-31
-------------------------------

As it stood at commit a072d92, before cagg-31:

- The top's detailed route. Its first iteration on cagg-27's repaired global
  routes left 109,585 violations (89 minutes on 10 threads, 30.9 GB), against
  57,971 on cagg-14's routes with half the M5 straps (cagg-20): the repair's
  hold buffers filled the queue channels to 66 to 74% against their 65%
  ceiling, and the spine under the band carries 6,148 markers. On cagg-29's
  routes the first iteration left 118,247 violations (37.5 minutes on 12
  threads, 31.1 GB) and kept every clock net's wires as the clock route made
  them. The second was stopped at 74,847 when cagg-30's repair replaced those
  routes. On cagg-30's routes the route left 93,244, 25,806, 19,460, 13,608
  and 12,162 violations after iterations 0 to 4 (12 threads, 31.4 GB), and
  was stopped in iteration 5 as it no longer converged. Most of what was left
  lies in one corner, where the queue band's buses turn into the east column
  (x 380 to 500 um, y 160 to 245 um). There the global route had no
  overflow, but cells stand at up to 97.8% in 10.8 um bins.
