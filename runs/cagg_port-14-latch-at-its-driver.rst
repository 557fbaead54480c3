cagg_port 14: the moved lock-up latch placed at its new driver
==============================================================

cagg_port-13's sign-off failed only on the clock slew at the lock-up latch,
which had moved one tree level up but stayed at its leaf, at the far end of
the upper net. cagg_port-14 is cagg_port-13's placement with the tree's hook
of 5319fb2, which places a moved latch at the new net's driver, and everything
after it, on 6 threads.

.. code-block:: text

   clock core_clk: lock-up latch scan_lockup_0_0 falls at 327.6 ps, 270.6 ps one buffer up (mean 279.8 ps): moves to clknet_2_2__leaf_core_clk
   clock core_clk: mean insertion 282.0 ps, register spread 26.9 ps at the slow corner

   cagg_port-13, latch left at its leaf: 290.2 ps one buffer up, register spread 26.4 ps

The base route ended with 0 violations. The ECO's first round then stopped in
its detailed route, on a pin of a net it had not touched:

.. code-block:: text

   eco cells: 129
   eco nets: 2326, 2070 of them on neighbouring cells
   eco nets without guides: 1
   iterations 0 and 1: 6,040 and 465 markers
   [ERROR DRT-1231] Pin u_regs.gen_rule\[3\].mask_q\[31\]$_SDFFE_PN0P_/SI does not have access point
   detailed route stopped on DRT-1231: 22013 nets routed again from their guides

As in cagg_port-13's second round, the ECO's answer to DRT-1231 then rerouted
every net in the same session. That reroute did not converge there (1,925
markers in cagg_port-13, from its sixth iteration to its last), and this one
had not ended when the session that started it stopped.

DRT-1231 had then stopped three ECO routes of the partition, each time on a
scan input pin (SI) of a flop next to cells that the ECO had placed or
resized. The sign-off command's notes on closing ('signoff help closing')
describe the same stop, cleared by destroying the affected nets' wires and
running the route again.

ECO route in sessions of its own (f2ab934)
------------------------------------------

The ECO's repair session now ends after its global route and writes
6_eco_guided.odb; each detailed route runs in a session of its own, and a
stop on DRT-1231 frees the nets of that pin's cell for the next one. On
cagg_port-14's routed database (6 threads):

.. code-block:: text

   6_eco_route   eco cells: 129, eco nets: 2326, without guides: 1
   6_eco_drt1    iterations 0 to 1: 4,496 and 367 markers, then
                 [ERROR DRT-1231] Pin u_regs.gen_rule\[3\].mask_q\[31\]$_SDFFE_PN0P_/SI does not have access point
   6_eco_drt2    eco detailed route: 1 pins without access point in earlier sessions, wires of 5 nets
                 on their cells taken off; ... Number of violations = 0
   ECO 16:06 to 17:31 (85 min): each session's detailed route reroutes every
   net (track assignment of 108,000 vertical wires), about 38 min each

The same pin stopped the fresh session's route as well, at the same point,
and freeing its cell's five nets cleared it. The routed result's own reports
all passed (setup +63.6 ps at SS, hold +13.2 ps func and +11.3 ps shift at
FF), and its sign-off ended SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 27 pins over; worst _22757_/A 0.3282 ns (at most 0.32)
   FAIL  clocks       fail pending/slew*: nothing fails under the pending row cagg_port:clocks:slew*: remove the row

The lock-up latch at its driver meets the clock slew, so the pending row
went (86f9b2d). The 27 pins are loads of one net, net4792 (58 loads, driven
by the repair buffer wire4797, BUFx16f), which the reroute had lengthened.

Second round with a slew split (7d6c732, 5b5fdf5)
-------------------------------------------------

The ECO's second round (now on by default) reads the first round's result
and SPEF. Its first try ran repair_design first: it counted the violation
but changed nothing (EST-0027, no parasitics of its own in that session),
and was stopped. The second round now splits each net that the routed
parasitics put over a slew limit, with a BUFx12f in front of the farther
half of its loads:

.. code-block:: text

   slew: net4792 (58 loads) over its limit, 29 loads moved behind eco_slew_0 at (7.9, 134.4)
   eco cells: 29 (28 hold buffers), eco nets: 790, without guides: 0
   6_eco2_drt1: Number of violations = 0 (no DRT-1231); round 18:20 to 18:54

   make reports-port report-hold-port on the result, all passed:
     flat timing setup +55.3 ps at SS; hold +15.1 ps func, +11.9 ps shift at FF
     core_clk window with the read clocks 86.9 / 76.8 / 71.9 ps at SS / TT / FF
     core_clk insertion 290.9 / 222.7 / 184.0 ps, rx_clk 344.7 / 264.1 / 218.3 ps
     hold buffers 2,555, 5.37% of cell area; SLVT 5.31% of cells

   signoff run signoff/cagg_port.toml -j 6 --record (the files of 5b5fdf5, 24 min):
   SIGNOFF PASS cagg_port: 27 passed
     setup_slack_ns=0.055292 hold_slack_ns=0.011621 power_mw=17.746
     IR drop 0.20% (VDD); DRC on 36 of the die's 85 windows

runs/signoff.csv holds this run's figures.
