cagg_port 09: reset synchronizer with a synchronous flag clear, ECO and sign-off
================================================================================

The partition was taken again from synthesis to GDS (`make eco-port`, 4
threads) on the RTL of db12ce7. Only the two synchronizer flops of
cagg_reset_sync now take the raw reset. The applied and done flags clear
synchronously while ``sync_q[1]`` is low, and ``done`` is ``done_q`` gated by
``sync_q[1]``, so it still falls at once with the reset. Synthesis gave
21,963 cells and placement 23,016 instances.

The clock tree step ran with the hook as it stands in e7d7caa (the padding and
tap rules changed later only where no partition pin needed them). A first tree
had come out at 297 ps of rx_clk insertion, because one measured stage decided
the whole chain. It was stopped at global route and the step was run again with
the chain corrected in a second round:

.. code-block:: text

   clock rx_clk: 6 delay stages, mean insertion 185.2 -> 342.3 ps at the slow corner (target 350)
   clock core_clk: 7 delay stages, mean insertion 110.1 -> 272.2 ps at the slow corner (target 270)
   clock core_clk: mean insertion 274.1 ps, register spread 63.4 ps at the slow corner
   clock rx_clk: mean insertion 342.7 ps, register spread 28.4 ps at the slow corner

Detailed routing took 100 minutes and stopped at 64 iterations with 2
violations, a short to VSS at one write data pin of ``u_fifo_high``
(``net1951``, M4). The ECO's own route kept the same short. The ECO
repaired 3 slew violations with a 20 ps margin, 96 hold buffers in func and 9
in shift.

Sign-off on the ECO database (``signoff run``, configuration of e7d7caa):

=========================== ==================== ====================
figure                      cagg_port-08         cagg_port-09
=========================== ==================== ====================
setup, func, SS             +5.7 ps              -37.8 ps (33 endpoints)
hold, func, FF              +11.1 ps             +13.3 ps
hold, shift, FF             +6.7 ps              +11.2 ps
clock latency / skew        344 ps / 95.8 ps     340.5 ps / 100.3 ps
crossings                   reset stage failed   8 items pass
slew at FF                  7 pins over          pass
router violations, LVS      0, clean             2, one short
IR drop                     0.21%                0.31%
power                       17.6 mW              17.7 mW
utilization                 59.0%                59.1%
=========================== ==================== ====================

The crossing and slew rows of signoff/pending were removed. New misses:

- setup in func at SS, -37.8 ps over 33 endpoints, all from ``q_ready`` into
  ``u_fifo_read.buffer_q``. The ECO session read +6.6 ps on the same paths.
- the M4 short to VSS at ``u_fifo_high``, which routing, LVS and the GDS all
  report.

A further mutant of the partition's draw survives: ``done_q`` of the clear
reset's synchronizer stuck at 1, which lets ``done`` rise three cycles early.
The draws still pass (26 of 30 and 18 of 20).

Second ECO (cagg_port-09c, eco_route.tcl of b6803f6)
----------------------------------------------------

The ECO now repairs setup in func with a 50 ps margin before the hold repair
(49 cells resized; its own session read the q_ready paths at +52.7 ps after),
and routes the nets that the detailed route leaves with violations once more
from scratch. The first route ended with the same short; the second, of that
one net, ended with 0 violations.

=========================== ==================== ====================
figure (sign-off)           cagg_port-09         cagg_port-09c
=========================== ==================== ====================
setup, func, SS             -37.8 ps (33)        -16.3 ps (18)
hold, func, FF              +13.3 ps             +12.9 ps
hold, shift, FF             +11.2 ps             +9.4 ps
router violations, LVS      2, one short         0, clean
clock latency / skew        340.5 / 100.3 ps     340.4 / 100.7 ps
IR drop, power              0.31%, 17.7 mW       0.30%, 17.7 mW
mutants                     26/30, 18/20         27/30, 18/20
=========================== ==================== ====================

Sign-off: 23 checks pass, and with the routing and LVS rows removed from
signoff/pending the open items are setup at SS (-16.3 ps over 18 endpoints,
all from ``q_ready`` into ``u_fifo_read.buffer_q``), the RTL register matching
and the record. The sign-off reads these paths 69 ps worse than the ECO
session, which reads the flow's own extraction with several corners loaded;
the cause was not found. The new bench test kills the reset synchronizer
mutant of the first draw. The views of this database are the partition's
current abstract.
