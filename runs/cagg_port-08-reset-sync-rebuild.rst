cagg_port 08: rebuilt after the reset synchronizer change, ECO and sign-off
==========================================================================

The partition was taken again from synthesis to GDS (`make eco-port`, 4
threads) on the RTL of commit 1096098, in which the applied flag of
cagg_reset_sync sets from the synchronized release instead of from
``~plain_q[1]`` alone. Synthesis gave 21,949 cells and placement 23,043
instances (RULES = 4).

=========================== ============= ============= =============
figure                      placed        routed        after the ECO
=========================== ============= ============= =============
core_clk setup, SS          +41.2 ps      +6.5 ps       +5.7 ps
rx_clk setup, SS            +1,185.1 ps
hold, func, FF              -12.5 ps      +10.4 ps      +11.1 ps
hold, shift, FF                           +3.9 ps       +6.7 ps
=========================== ============= ============= =============

The placed figures come from `make check-port`; the routed ones from the
ECO's own reports before and after its repair, and the last column from
``signoff run`` on the ECO database. Detailed routing took 73 min on 4
threads.

The first ECO attempt stopped in its detailed route on a pin of a cell it had
not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fifo_write.verdict_descriptor_q\[1\]\[6\]$_DFFE_PP_/SE does not have access point

The ECO now also rips up the nets of every cell within 0.5 um of a new or
moved cell (1,545 nets beside 127 ECO cells here). Its detailed route then
ended with 0 violations and no antenna violation.

Sign-off on the ECO database (commit 60418b6 for the configuration): 23
checks passed. Gate simulation now passes all 22 runs on both netlists, so its
pending row was removed; the row had hidden nothing else. Still missed, each
in signoff/pending:

- crossings, reset: the check takes ``applied_q`` of cagg_reset_sync as a
  first stage, since ``rst_n_in`` clears it asynchronously, and it feeds
  ``done_q`` as well. The RTL change removed the release hazard but not the
  asynchronous clear.
- rtl: 1,913 of 4,105 registers and 16 register file inputs not matched to
  the RTL, mostly registers that synthesis merged.
- electrical: 7 pins over the 0.32 ns slew limit at FF (worst 0.3223 ns),
  new after the ECO.

Figures from that run: clock latency 344 ps (rx_clk, SS), clock skew 95.8
ps, IR drop 0.21%, 59.0% utilization, power 17.6 mW, DRC 0, LVS clean,
mutants 26 of 30 and 18 of 20, coverage 96.7% of lines and 95.8% of branches
(partition RTL).
