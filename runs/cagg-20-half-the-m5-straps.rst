cagg 20: cagg-14's global routes with half the M5 supply straps
===============================================================

After two iterations of cagg-18, 5,320 of its 17,058 router markers touched
the supply grid, among them 2,910 of the 3,091 M3 spacing markers and 850 of
the 1,204 M4 shorts. Each M5 strap pair of the top's grid (2.16 um pitch)
carries a via stack from every M2 rail it crosses, and the stacks' M3 and M4
pads stand in the way of the top's long wires, most of all in the north strip
and the east column.

The test took cagg-14's database after its global route and repair, the one
that cagg-18 routed, and removed every second M5 strap pair with the vias
inside it (a scratch script on the database: 423 strap pieces and 159,842
vias). Placement, global routes and everything else stayed as they were, so
the detailed route's first iteration compares with cagg-18's directly. It ran
on 11 threads, with a partition run and a CI run beside it at lower priority.

.. code-block:: text

                               cagg-18 (2.16 um)   cagg-20 (4.32 um)
   iteration 0 markers                70,583              57,971
     M2 eolKeepOut                    12,613              11,805
     M3 Metal Spacing                  5,770               5,117
     M4 eolKeepOut                     4,665               2,385
     M4 Short                          2,778               1,097
     M5 Short                          1,727                 528
     V3 / V4 cut spacing           992 / 1,339           578 / 450
   iteration 0 time                 79.8 min            61.4 min
   iteration 1 markers                17,058              11,589
     touching the supply grid          5,320               3,119
     north strip                       4,403               2,270
     east column west / middle     4,485 / 2,141       3,041 / 1,668
     spine                             1,078                 705
   iteration 1 time                 79 min              75.7 min
   peak memory                      29.8 GB             28.8 GB

The M4 and via classes fell by half or more; M2, where the cells' pins are
reached, hardly moved. After the second iteration the markers are 32% fewer,
and the north strip holds half as many. The east column (5,412) and the M2
end-of-line keep-out (2,368) are now the largest groups. The run went on into
its third iteration, which this record does not cover. The flow's grid now has its M5 pairs at 4.32 um
(34c0953). The static IR drop of the sparser grid has not been measured: the
first pass read 0.76% at the top against 2%, and the rails are now fed every
4.32 um instead of every 2.16 um.
