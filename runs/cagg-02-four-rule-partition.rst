cagg 02: the top on the four-rule partition
===========================================

The partition now has four rules and a 45.36 x 162 um outline (cagg_port 04),
so the top was planned again around it: 559.872 x 280.8 um (1.99:1), the same
8.208 um channels, and a 123.12 um east column. The partition's views were
written anew from its placed database (ideal clocks, one corner a session, no
driving cells), so partition figures stay estimates.

========== ============ ============ ========= ============
clock      setup WNS    setup TNS    endpoints hold WNS (FF)
========== ============ ============ ========= ============
core_clk   -495.8 ps    -104,127 ps  1,095     -13.8 ps
rx0-7_clk  +1,142 ps    0            0         +13.4 ps
ts_clk     +1,950 ps    0            0         -2.3 ps
cfg_clk    +4,544 ps    0            0         +13.3 ps
========== ============ ============ ========= ============

.. code-block:: text

   Startpoint: u_merge.last_stamp_q[18]$_SDFFE_PN0P_
   Endpoint: u_merge.release_late$_SDFFE_PN0P_
       1   16.8   34.5  131.5 1076.2 v place17380/Y (BUFx6f_ASAP7_75t_L)
                                -495.8   slack (VIOLATED)

The worst path is the merge's own release compare, which was at -32 ps in
cagg 01: nine levels of logic and 600 ps of wire. On the smaller die the
placer pulled u_merge to the middle of the queue band, toward all eight
queues, and spread its registers over x = 108 to 468 um (mean 255 um),
against the plan, which has the merge in the east column. The east column
itself held only part of the packer, the duplicate check and the AXI master.

The fix is a placement region for the merge, the duplicate check, the packer
and the AXI master over the east column (flow/cagg/regions.tcl). Flat
synthesis keeps module names on registers only, so the gates are shared out
by their distance to the named registers of each side.

Placed area 103,178 um2 (66.4% of the core with partitions and macros),
124,254 instances, SLVT 1.9%, global placement congestion 2.45% of tiles over.
The func and shift checks passed (no SDC warning, check_setup clean, 27 macros
legal, supplies connected).
