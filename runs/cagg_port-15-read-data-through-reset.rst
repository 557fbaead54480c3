cagg_port 15: read data kept through the receive reset
======================================================

A register read of a port could return 0 as good data when the port's
receive reset fell during the read. ``port_regs`` cleared its held read data
``cfg_rdata`` in reset even after it had flipped ``cfg_ack`` for the read, and
the register port, which sees the port's reset only after the crossings into
``core_clk`` and ``cfg_clk``, took the cleared data with the acknowledge. A
request still pending during the reset was also acknowledged, with whatever
data the previous read had left.

The read data now has no reset. It is loaded by every read, and a read
pending during the reset is acknowledged with the registers as they stand,
which is their reset value (6a52f7b). The registers run of the bench gained
a sweep of the reset over the read (8ba43be): port 2's ``SNAP`` and port 6's
``CTRL`` are read 81 times each, with ``rxN_rst_n`` low for 50 to 70 ns from
0 to 80 ns after ``reg_req`` rises.

.. code-block:: text

   signoff run signoff/cagg.toml --only bench, registers run
   previous port_regs:  BENCH FAIL: 32 mismatches
     16 of 81 reads of SNAP and 16 of 81 of CTRL returned 0 as good data
     (reset falling 33 to 48 ns after reg_req); the other 10 runs passed
   present port_regs:   BENCH PASS
     reads of 1804 meeting a receive reset: 48 gave the value from before it,
     0 the reset value, 33 reg_err (longest 5 cfg_clk cycles); the same for 2800

The sweep never sees the reset value returned, because a read that meets the
reset early enough waits in the register port and ends with ``reg_err``; that
outcome is accepted but not exercised. It covers two registers of two ports,
with no traffic.

The partition was then built again from synthesis on the RTL of 6a52f7b,
alone on 12 threads, in a fresh folder:

.. code-block:: text

   synthesis to GDS (base)        35 min   detailed route: 7,812 markers after iteration 0, then 0
                                           finish report: worst setup -27.6 ps (q_ready to u_fifo_read)
   ECO first round                19 min   243 cells; first route stopped on DRT-1231 at
                                           u_regs.gen_rule[3].value_q[11]/SE, second session 0 markers
   ECO second round               12 min   net1780 (128 loads) split for slew, 23 cells, 0 markers
   views, three corners            1 min
   sign-off, 12 jobs              10 min

   make reports-port and report-floorplan on 3_place.odb, all passed:
     flat timing setup +51.2 ps at SS (core_clk); hold +13.9 ps func, +6.1 ps shift at FF
     core_clk insertion 288.7 / 219.2 / 179.7 ps at SS / TT / FF, skew 36.0 / 41.0 / 45.6 ps,
       window with the read clocks 90.5 / 78.7 / 72.8 ps
     rx_clk insertion 340.5 / 260.9 / 215.8 ps, skew 27.6 / 17.4 / 14.5 ps,
       window with the FIFO write clocks 63.5 / 42.9 / 33.7 ps
     hold buffers 2,488, 5.23% of cell area; SLVT 2.81% of cells
     utilization 54.1% placed, 59.1% routed (target 55%)
   scan shift of the routed partition: 4 chains, 1,513 shift cycles, PASS

   signoff run signoff/cagg_port.toml -j 12 --record (the files of 686a54b):
   SIGNOFF PASS cagg_port: 27 passed
     setup_slack_ns=0.051162 hold_slack_ns=0.006115 power_mw=17.689
     IR drop 0.26%; DRC on 36 of the die's 85 windows; mutants 30 of 30 and 19 of 20;
     coverage 96.7% of lines, 95.8% of branches

The same sign-off on the files of 6a52f7b, before the bench's new case, also
ended SIGNOFF PASS with the same figures. runs/signoff.csv holds the run on
686a54b.

Against cagg_port-14, hold in shift at FF fell from +11.6 ps to +6.1 ps
(sign-off) and setup from +55.3 ps to +51.2 ps. The ``cfg_rdata`` flops lost
their reset gating, and synthesis gave 21,857 cells against 21,735.

The top was not run again. Its figures come from runs with the earlier
partition views (cagg-27 with cagg_port-14's), and the top needs a new run
on these views before its sign-off. Its own RTL did not change, and its
function checks pass on 8ba43be (signoff --only lock,design,bench,mutants,
coverage: bench 24 of 24, mutants 26 of 30 and 19 of 20, coverage 98.6% of
lines and 98.0% of branches).
