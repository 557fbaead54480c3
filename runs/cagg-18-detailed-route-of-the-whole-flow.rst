cagg 18: detailed route of the whole committed flow (cagg-14)
=============================================================

cagg-14's global route, with its timing repair, routed in detail by the flow's
stage 5_2 on 12 threads, with the router's end iteration at 64 and a DRC
report asked for at every iteration (``-drc_report_iter_step 1``). Two other
runs shared the machine at lower priority for most of it (cagg-19's placement
and tree, cagg_port-12's route), so its times are longer than the router's own.

Where the markers stand, by region
----------------------------------

The router writes no report of iteration 0. The region report
(``make report-regions-top`` with ``DRC_REPORT``) was first run on cagg-10's
routed top, whose report holds the 13,381 markers left after two iterations of
an older floorplan (before the channel rows were cut and the M6 straps taken
off the queue SRAMs):

.. code-block:: text

   region                  markers  per 1,000 cells  most common
   spine                      1406              340  M4 Lef58EolKeepOut 322, M3 Metal Spacing 203, M2 Lef58EolKeepOut 144
   queue channel 8             521              192  M3 Metal Spacing 156, M2 Lef58EolKeepOut 129, M3 Lef58EolKeepOut 35
   north strip                2188              405  M4 Lef58EolKeepOut 522, M3 Metal Spacing 361, M4 Short 223
   AXI strip                  1171              137  M3 Metal Spacing 278, M2 Lef58EolKeepOut 174, M4 Lef58EolKeepOut 157
   east column west           4176              119  M2 Lef58EolKeepOut 1074, M3 Metal Spacing 867, M4 Lef58EolKeepOut 347
   east column east            753              270  M4 Lef58EolKeepOut 129, M3 Lef58EolKeepOut 87, M3 Metal Spacing 85
   By what they touch: wires 8818, grid 4022, SRAM 288, cell 232, partition 21

The north strip held 7.6% of its rows in cells and the most markers per cell,
so its markers come from the wires that cross it, not from its cells. Of the
2,960 M3 spacing markers, 2,782 touch the supply grid: the M2 to M5 via stacks
under every M5 strap (2.16 um pitch) leave M3 landing pads that the signal
wires run against.

Iteration 0 on cagg-14
----------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 70583.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    992      0   1339      0    795      0    190      0
   EOL                  0      0   2215      0    810      0   1184      0    196      0     78      0     16
   Metal Spacing      102      0   1224      0   5770      0   2541      0    359      0    999      0     34
   Recheck             27      0   7321      0   5665      0   2116      0   1063      0    513      0     63
   Short                0      1   4503    199   1089     72   2778    166   1727    178   2247     35    144
   eolKeepOut           0      0  12613      0   2685      0   4665      0   1353      0    457      0     57
   elapsed time = 01:19:46, peak = 29792.51 (MB)
   Total wire length = 1528708 um.

Against the partition's first iteration (cagg_port-11: 7,595 markers,
125,943 um of wire), the top has 0.55 markers a cell against 0.31, but 46
markers a millimetre of wire against 60. The top's cells drive long wires,
and its first iteration is at the partition's rate per unit of wire. The
partition's route went from 7,595 to 1,123, 834, 32 and 3 markers in its next
iterations.

Iteration 1, by region
----------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17058.   (iteration 1, 79 minutes)

   region                  markers  per 1,000 cells  most common
   spine                      1078              267  M4 Lef58EolKeepOut 194, M3 Metal Spacing 163, M4 Short 120
   queue channel 8             472              175  M3 Metal Spacing 115, M2 Lef58EolKeepOut 84, M4 Lef58EolKeepOut 29
   queue 7 inner               415               88  M3 Metal Spacing 126, M2 Lef58EolKeepOut 63, M4 Metal Spacing 37
   north strip                4403              288  M4 Lef58EolKeepOut 821, M3 Metal Spacing 603, M4 Short 572
   AXI strip                   606               70  M2 Lef58EolKeepOut 138, M3 Metal Spacing 134, M4 Lef58EolKeepOut 72
   east column west           4485              168  M2 Lef58EolKeepOut 849, M3 Metal Spacing 826, M4 Lef58EolKeepOut 596
   east column middle         2141              162  M2 Lef58EolKeepOut 616, M3 Metal Spacing 403, M3 Lef58EolKeepOut 173
   east column east            861              273  M4 Lef58EolKeepOut 119, M2 Lef58EolKeepOut 102, M3 Metal Spacing 89
   By what they touch: wires 10897, grid 5320, SRAM 483, cell 344, partition 14

The first iteration took out 76% of the markers (the partition's 85%). The
north strip and the east column hold 11,890 of the 17,058, and the north
strip, at 22.8% use, has more markers per cell than any region with logic
in it: its markers come from the east-west wires to the merge that cross it
on M2 and M4. 5,320 markers touch the supply grid, and 2,910 of the 3,091 M3
spacing markers and 850 of the 1,204 M4 shorts are among them: the M2 to M5
via stacks under every M5 strap (2.16 um pitch) leave landing pads on M3 and
M4 that the signal wires run against. That is the cause that cagg-20 tests.

The run was killed by the kernel's out-of-memory handler 6 minutes into
iteration 2, with the router at 31.5 GB, when a clean-checkout CI run, a
partition tree and cagg-19's tree were started beside it on the 47 GB
machine. Nothing of the detailed route was saved. A top detailed route needs
the machine's memory to itself, apart from runs of a few gigabytes.

.. code-block:: text

   Command terminated by signal 9
   Elapsed time: 3:03:30[h:]min:sec. CPU time: user 90606.81 sys 3306.46 (852%). Peak memory: 31474824KB.
