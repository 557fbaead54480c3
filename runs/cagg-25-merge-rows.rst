cagg 25: the merge's registers in lower rows of the east column
================================================================

cagg-23's global route overflowed at the queue band's east end, in the rows
above y = 140 um, where 1,501 of the nets from the band end at the merge,
whose registers sat at the column's north end (2,560 of 2,783 above y = 200
um). cagg-25 is cagg-23's synthesis with a region of their own for the
merge's named registers (flow/cagg/regions.tcl, TOP_MERGE_ROWS = 100 205:
the column's west two thirds between y = 100 and 205 um), floorplanned and
placed on 8 threads beside other runs (53 minutes).

.. code-block:: text

   Region east_column: 38917 cells of the merge, duplicate check, packer and AXI master
   Region merge_rows: 2783 registers of the merge, y 100 to 205 um
   placement repair: setup -26.2 ps at 2 endpoints (u_core_regs.core_rdata[0]), TNS -34.4 ps
     (cagg-23: +0.0 ps)

Both placements were then routed globally with five extra rounds
(``make grt-probe-top``, 4 threads each, side by side):

.. code-block:: text

                  cagg-23 (merge at the north end)   cagg-25 (merge rows)
   M2 overflow         88                               21
   M4                 366                              373
   M6               1,014                              313
   total            1,471                              707
   wirelength       1,794,184 um                     1,883,358 um (+5.0%)

   where, by 40 um box (cagg-25): x 400 to 440, y 120 to 160: 364; y 200 to 240: 123;
     y 160 to 200: 112; y 80 to 120: 29
   cagg-23: x 400 to 440, y 200 to 240: 527; y 240 to 280: 437; y 160 to 200: 351

The overflow halves and moves down with the merge, but it still gathers
between x = 400 and 440 um, over partition 7's east side and the channel
beside it, where the band's traffic meets the column. The probes report no
timing; the tree, the global route after it and its timing have not been run
on this placement. TOP_MERGE_ROWS is set in flow/cagg/config.mk from this
run on.
