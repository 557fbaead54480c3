cagg_port 10: a second ECO round from the extracted result
==========================================================

Base: the routed partition of cagg_port-09 (RTL db12ce7); first ECO round as
in cagg_port-09c (eco_route.tcl of b6803f6). Sign-off of 09c read setup at SS
in func as -16.3 ps over 18 endpoints, all from ``q_ready`` into
``u_fifo_read.buffer_q``, where the ECO session had read +52.7 ps after its
repair.

Cause
-----

Three sessions were run on the 09c result at the slow corner:

================================================= ==========
session                                           setup, SS
================================================= ==========
sta, signoff's SPEF, slow corner alone            -16.3 ps
sta, signoff's SPEF, slow and fast loaded         -16.3 ps
flow session, the flow's own SPEF of the result   -16.3 ps
================================================= ==========

So neither the corners loaded nor the extraction make the gap. The ECO
session times the nets that its own repair creates or resizes on estimated
wires. On the worst path, ``place1835`` (BUFx24) drives 128 loads, and the
routed wire to ``_37115_/B`` adds 90 ps (275 ps of slew at that pin).

Change
------

``make eco-port`` runs eco_route.tcl a second time, on the first round's
final database and its SPEF (ECO_ROUTE_SOURCE), and the flow's report and
GDS again. In that round repair_design stopped on a net that the setup repair
had just split (RSZ-0074, no tree from its global route), so it runs in the
first round only. The second round here (6 threads):

.. code-block:: text

   func before: setup slow -16.3 ps, q_ready to u_fifo_read.buffer_q[2][101]$_DFF_P_/D
   func after repair: setup slow 50.4 ps, q_ready to u_fifo_read.buffer_q[3][65]$_DFFE_PP_/D
   func after repair: hold fast 15.0 ps, u_time_sync.u_time_sync.q[7]$_DFF_P_/QN to u_time_sync.u_time_sync.q[2]$_DFF_P_/SI
   eco cells: 42
   eco nets: 994, 909 of them on neighbouring cells

Sign-off
--------

``signoff run signoff/cagg_port.toml`` on the result (about 12 minutes):
25 checks pass; slack fails only because the pending setup row no longer
matches a miss (it was removed); rtl and record stay open.

========================== ==================== ====================
figure                     cagg_port-09c        cagg_port-10
========================== ==================== ====================
setup, func, SS            -16.3 ps             +35.9 ps
setup, shift, SS           +251.1 ps            +248.9 ps
hold, func, FF             +12.9 ps             +14.1 ps
hold, shift, FF            +9.4 ps              +9.9 ps
clock latency / skew       340.4 / 100.7 ps     340.3 / 99.8 ps
router violations, DRC     0, 0                 0, 0
LVS                        clean                clean
IR drop                    0.30%                0.30%
power                      17.7 mW              17.7 mW
utilization                59.1%                59.1%
mutants caught             90%, 90%             90%, 90%
coverage, lines/branches   96.7%, 95.8%         96.7%, 95.8%
========================== ==================== ====================

The partition's views were written again from this result, one corner a
session; its LEF is unchanged.

Own reports on the result
-------------------------

``make report-cells-port report-clocks-port report-floorplan-port
flat-timing-port`` on the same database:

.. code-block:: text

   hold buffers 2461 (0 delay cells), 179.4 um2, 5.17% of standard-cell area (budget 8.0%)
   SLVT 1575 cells, 6.48% of standard cells and 5.31% of their area (budget 35.0% of cells)
   core_clk     697 registers  insertion mean  281.6 ps (263.9 to 340.8)  skew  76.9 ps   [SS]
             macro u_fifo_high.u_macro/rclk            199.7 ps (-81.9 from the mean)
             window with macros 143.2 ps                                                [SS; 102.2 TT, 82.9 FF]
   rx_clk      3385 registers  insertion mean  340.3 ps (329.4 to 363.7)  skew  34.3 ps   [SS]
             window with macros 69.8 ps
   utilization 59.1% (target 55.0%)
   flat timing, func: setup +35.9 / +149.1 / +200.3 ps, hold +41.6 / +24.3 / +14.1 ps at SS / TT / FF
   flat timing, shift: hold +34.7 / +18.9 / +9.7 ps at SS / TT / FF

The core_clk window with the register file read clocks misses at SS and TT;
it is in signoff/pending.

``make scan-shift-port`` with SCAN_PORT_ODB on this database: chain trace
and shift pass, 4 chains (998, 998, 998 and 997 stages), 1,503 shift cycles,
85 s.

Full sign-off of this result
----------------------------

``signoff run signoff/cagg_port.toml -j 4`` (default folder
build/signoff/cagg_port, where the top's levels check looks), on the same
database and GDS, with the committed configuration of ca6fc5f:

.. code-block:: text

   PASS  lock, design (14 of 14), bench (15 of 15), coverage (3 of 3), mutants (2 of 2),
         gatesim (22 of 22), size (2 of 2), equiv (6 of 6), structure (7 of 7), crossings (8 of 8),
         placement (4 of 4), macros (7 of 7), grid (7 of 7), routing (6 of 6), power (4 of 4),
         ir (2 of 2), drc (3 of 3), lvs (7 of 7), corners (11 of 11), parasitics (3 of 3),
         slack (42 of 42), clocks (13 of 13), electrical (13 of 13), sdc (21 of 21),
         constrained (19 of 19), exceptions (3 of 3)
   OPEN  rtl      4 of 6: 1,914 of 4,106 registers and 16 of 292 register file inputs not
                  matched to the RTL (in signoff/pending)
   OPEN  record   runs/signoff.csv has no row for cagg_port (in signoff/pending)
   N/A   frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells 21961, cell_area_um2 3471.4, wire_length_um 1.2926e+05, power_mw 17.717,
            bench_release_cycles_per_kiloframe 2998, bench_line_rate_drops 0
   SIGNOFF OPEN cagg_port (not signed off): 26 passed; open: rtl, record

The run took about 33 minutes (mutants 1,948 s the longest). The rtl check
notes 61 registers of the RTL and 18 of the netlist without a partner: the
high register file's read and write address and enable, which synthesis
shares with the low one's, and registers that lost their names.
