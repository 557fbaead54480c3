cagg_port 07: ECO for scan port buffers and shift hold
======================================================

The routed partition of run 06b missed two sign-off items that the flow never
saw. Hold in shift at SS was -7.9 ps from ``scan_in[2]`` to
``u_regs.gen_rule[2].mask_q[14]/SI``, and ``scan_in[0:3]`` and ``scan_out[3]``
met logic with no buffer. Hold in func at FF was +5.1 ps, short of the 15 ps
that the flow aims for. This run closes them with a scripted ECO on
6_final.odb of 06b (``make eco-port``), written into the flow variant ``eco``
so that the stage files of ``base`` stay as they were.

Cause
-----

The flow repairs hold with the func SDC only, so the scan ports' shift budget
(50 ps after the mean register arrival) was never repaired. The failing flop
sits behind the clock gate of rule bank 2, 70 ps later than the reference
register, and the port drove its SI pin directly:

.. code-block:: text

   0.3080 ^ u_input.beat_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3580 v input external delay
   0.3840 v scan_in[2] (in)
   0.3840 v u_regs.gen_rule[2].mask_q[14]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
   0.3776 ^ u_regs.gen_rule[2].mask_q[14]$_SDFFE_PN0P_/CLK
  -0.0079   slack (VIOLATED)

Every clock gate of the partition has its SE pin on ``scan_en``, and OpenSTA
passes no rising edge through a gate whose SE is held at 1. With the shift SDC
as written, the registers behind the gates are untimed in an OpenROAD session,
which is why this path did not show in the flow's own reports. The ECO session
removes the case analysis on ``scan_en`` after reading the shift SDC, and then
sees the miss (-9.9 ps with both corners loaded).

The port buffers are missing because the flow buffers its ports at placement,
before flow/scan_stitch.tcl connects the chains to ``scan_in`` and
``scan_out``.

Fix
---

The ECO runs in two OpenROAD sessions, since a session holds one SDC:

* flow/cagg_port/eco_shift.tcl reads 6_final.odb with the flow's extracted
  SPEF at the slow and fast corners and the shift SDC. It removes the fillers,
  puts a BUFx2_ASAP7_75t_R on each ``scan_in`` port and a BUFx4_ASAP7_75t_R on
  ``scan_out[3]`` (insert_buffer, next to the pins on the west edge), and then
  repairs hold with a 10 ps margin.
* flow/cagg_port/eco_route.tcl reads that result with the func SDC and repairs
  hold with the flow's 15 ps margin, inside an incremental global route. Every
  cell that the ECO did not add is locked for detailed_placement, so only the
  new cells move. The wires of the 180 nets on their pins are removed, and the
  nets are routed again by global and detailed routing. Fillers go back in
  last, and the flow's final report and GDS follow (``do-6_report do-gds``).

.. code-block:: text

   port scan_in[2]: eco_port_scan_in_24347 (BUFx2_ASAP7_75t_R) at 1.08 154.14
   shift with port buffers: hold slow 9.8 ps, scan_in[2] to u_regs.gen_rule[2].mask_q[14]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0046] Found 82 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.
   max displacement            1.8 u
   [INFO DRT-0199]   Number of violations = 0.

The port buffer alone brings the shift path to +9.8 ps. The five shift hold
buffers are on chain segments at FF, and the 81 func buffers restore the 15 ps
margin at FF.

Note that the incremental global route gave no guide to four short nets, each
with its two pins less than 1.5 um apart (``scan_out[3]`` and the outputs of
three shift hold buffers), which points to nets inside one routing cell. In
the first attempt they were left without wires while detailed routing
reported no violation, and sign-off found them open in routing, lvs and
parasitics. eco_route.tcl now runs a full global route when a touched net has
no guide (the routed wires are kept), and stops with FLW-0040 if any net with
two or more pins is left without wires.

Results
-------

Sign-off ran on the ECO result with a copy of signoff/cagg_port.toml whose
``[files]`` pointed at the ``eco`` variant's 6_final.odb and 6_final.gds, under
the name ``cagg_port``. signoff/cagg_port.toml now points there itself.

============================== ======================= =======================
figure (sign-off)              06b                     07
============================== ======================= =======================
setup slack, func SS           +25.4 ps                +25.3 ps
hold slack, func SS / TT / FF  +33.8 / +19.4 / +5.1 ps +33.7 / +23.9 / +15.0 ps
hold slack, shift SS / TT / FF -7.9 / +9.3 / +5.1 ps   +33.7 / +20.2 / +11.5 ps
ports without a buffer         5                       0
cells added by the ECO                                 5 port buffers,
                                                       86 hold buffers
cell and macro area            3,975 um2               3,988 um2
utilisation                    58.4%                   58.5%
clock skew, port skew          79.9 ps, 51.5 ps        80.0 ps, 51.6 ps
power (workload, TT)           17.6 mW                 17.6 mW
static IR drop                 0.19%                   0.19%
wire length                    125,360 um (flow)       125,417 um
drc, routing markers           0                       0 (20,490 stock markers
                                                       not judged)
============================== ======================= =======================

Shift hold at SS now equals func hold at SS, and the ``scan_in[2]`` path no
longer leads. The ECO session read +25.4 ps of func
setup at SS before and after its repair, and sign-off reads +25.3 ps.

Detailed routing took 27.7 min on 4 threads on a shared machine, most of it
in the first two passes over the whole partition (210, 57, 59 and 0
violations by pass). The second session took 35 min in all, the first 41 s,
and the final report and GDS 4 min.

``signoff run`` on that copy gave SIGNOFF OPEN (30.5 min). 24
checks pass, lvs, routing, parasitics, electrical, slack and drc among them.
The items that stay open are the ones of run 06b, with the same figures: the
reset crossings of cagg_reset_sync, the rtl check (1,926 of 4,103 registers and
16 register file inputs not matched), gate simulation (22 of 22 runs stop on
the top's assertion at 0 ns) and the record, which waits for those to close.
The first attempt (07a, the same ECO with the four open nets) gave SIGNOFF
FAIL on routing, lvs and parasitics for those nets only.

Not done in this run: the partition's abstract views were not written again
from the ECO database, and the top has not been placed with them.
