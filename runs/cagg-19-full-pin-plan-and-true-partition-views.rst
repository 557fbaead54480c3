cagg 19: full pin plan, lock-up latches moved up, partition views on the routed SPEF
=================================================================================

The committed flow from the floorplan on cagg-14's synthesis, with three
changes: the pin plan lists all 48 scan inputs and outputs (43b260a), the
tree moves each lock-up latch one buffer up its branch (aeada8e), and the
partition's views are those of cagg_port-11 written again on its routed SPEF
(1975668). The run shared the machine at low priority and was stopped in the
tree's hold repair, to free memory for cagg-20's detailed route; it has no
global route.

Partition views
---------------

The views that the top had read until now were written with an extraction
that does not reach the timer in this OpenROAD (24,534 of the partition's
drivers had no parasitics), so they were timed on pin capacitance alone.
Written again from the flow's SPEF of cagg_port-11:

.. code-block:: text

   q_valid clock-to-output at SS, first table entry    384.9 ps -> 469.4 ps
   q_valid clock-to-output at FF                        221.4 ps -> 273.8 ps
   core_clk lead that the top's tree wants at a partition pin   209.8 ps -> 257.6 ps

With the true views the top's tree must reach each partition's core_clk pin
48 ps earlier. Partitions 1 to 7 are tapped at 350.2 to 359.2 ps (lead 244.8
to 253.8 ps); partition 0, the farthest from the clock port, gets a trunk of
8 buffers and is tapped at 395.1 ps, 48.7 ps after its goal. Its registers,
q_valid's among them, are clocked that much later than the others.

Setup after the tree, at SS, before and after the repair:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol Endpts | Worst
      0 | ... | -187.469 |   -11680.0 |   -71045.2 |        1406 | u_queue0.mark_valid$_SDFF_PN0_/D
  final | ... |  -97.495 |    -9775.7 |    -8495.4 |         636 | u_queue0.mark_valid$_SDFF_PN0_/D

cagg-14, on the old views, ended its tree's setup repair at -29.7 ps with
the same worst endpoint and one endpoint failing. The path from partition 0's
q_valid into queue 0 is the top's worst on either view; the true view adds
about 85 ps to its launch, and the late tap of partition 0 about 49 ps. A faster trunk to the far
partitions is the next fix; the trunk's stages (BUFx8 every 80 um) take
about 46 ps each.

Lock-up latches
---------------

A lock-up latch launches on the falling edge. At the top the fall reaches it
60 to 120 ps after the rise, so one buffer up its branch took back only part
of it:

.. code-block:: text

   clock rx7_clk: lock-up latch scan_lockup_15_8 falls at 424.9 ps, 392.0 ps one buffer up (mean 361.8 ps): moves to clknet_0_rx7_clk
   clock core_clk: lock-up latch scan_lockup_15_0 falls at 734.8 ps, 709.2 ps one buffer up (mean 614.4 ps): moves to clknet_7_14__leaf_core_clk_regs
   clock cfg_clk: lock-up latch scan_lockup_0_0 falls at 468.6 ps, 436.9 ps one buffer up (mean 370.4 ps): moves to net28207

The hook now moves a latch up one buffer a round for as long as that brings
its fall nearer the mean (3819c54). On the partition's tree that moved
scan_lockup_0_0 up once (327.6 to 290.2 ps, mean 282.3 ps) and tried a second
step (242.3 ps), which it undid. No top tree has been built with the rounds.

Placement by region
-------------------

After placement (``make report-regions-top`` on 3_place.odb), before the tree
and its repair: the queue channels 1 to 7 at 54.2 to 60.2% and the inner
gaps at 52.9 to 60.6%, the north strip at 22.3%, the east column's middle at
15.4% and its east stripe at 4.1%. cagg-14 after its tree had the channels at
62.3 to 72.7%, so the tree, the hold buffers and the repair add 5 to 12
points there.

Not run: the global route and everything after it.
