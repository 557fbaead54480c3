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

As in cagg_port-13's second round, the ECO's answer to DRT-1231 reroutes every
net in the same session. That reroute did not converge there (1,925 markers
from its sixth iteration to its last), and this one had not ended when this
record was written, so cagg_port-14 has no sign-off run. The slew at the latch is
therefore not measured on a routed database.

DRT-1231 has now stopped three ECO routes of the partition, each time on a
scan input pin (SI) of a flop next to cells that the ECO had placed or
resized. The sign-off command's notes on closing ('signoff help closing')
describe the same stop, cleared by destroying the affected nets' wires and
running the route again. Since the retry inside the stopped session did not
converge, the next change to the ECO is to end the session at DRT-1231 with
those wires taken off, and to route in a fresh one.
