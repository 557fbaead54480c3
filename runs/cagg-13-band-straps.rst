cagg 13: no M6 supply straps over the queue SRAMs
=================================================

Base: cagg-11's placed and clocked databases (channels beside the
partitions without rows, block buffers at 25.92 um). The one change:
flow/cagg/band_straps.tcl, run on copies of cagg-11's 3_place.odb and
4_cts.odb in a work folder of their own. It cuts the grid's M6 straps back
to the edges of the 16 queue SRAMs and removes the M5-M6 and M6-M7 vias
that lay over them:

.. code-block:: text

   Band straps: 38 M6 straps cut into 646 pieces over the queue SRAMs, 5871 vias on M6 removed there

Over the SRAMs, which block M1 to M4, the band's east-west traffic has M6
alone, and the strap pairs (2 x 0.288 um in every 4.32 um) took about a
fifth of its tracks: cagg-11's probe found routing cells of capacity 8, or
3 under a strap pair, overflowing by one or two. The M5 straps over the
SRAMs keep their vias to the SRAMs' M4 supply bars and reach M6 and M7 in
the channels between the SRAMs, at the band's foot and in the strip above
it. check_power_grid on the result: all shapes of VDD and of VSS are
connected. The M6 routing resources rose from 2,423,099 to 2,512,451.

The flow now runs the script as the power grid stage's POST_PDN_TCL; a run
of the whole flow with it from the floorplan has not been made yet, so the
figures below are for cagg-11's placement and tree with the grid changed
afterwards.

Global route probe (make grt-probe-top on the placed database, 4 threads)
------------------------------------------------------------------------

============================ ======== ==== ==== ==== =====
placement and grid           total    M2   M4   M6   other
============================ ======== ==== ==== ==== =====
cagg-10                      2,574    216  938  1407 13
cagg-11                      2,115    98   845  1136 36
cagg-13 (cagg-11, M6 cut)    634      31   365  235  3
============================ ======== ==== ==== ==== =====

Global route of the tree (flow/cagg/global_route_stage.tcl, 10 threads)
------------------------------------------------------------------------

.. code-block:: text

   pin_access 965 s, global route with 15 extra iterations 2,061 s (beside the probe and a CI run)
   overflow after five extra iterations 733 (cagg-11: 2,668)
   final: M2 14, M4 236, M6 44, M7 2: total 296 (cagg-11: 858, cagg-10: 158)
   slack on the global routes: setup wns -232.31 ps, tns -24,607 ps; hold -389.16 ps
   (cagg-11: -336.85 ps, -69,957 ps, -375.71 ps; cagg-10: -738.9 ps, -722,141 ps, -508.6 ps)

What overflow remains lies in the strip above queue 7's SRAMs next to the
east column (x 400 to 440 um, y 240 to 280 um, M4), where the band's top
strip meets the merge's stripe; the router asks for M5 to M7 to be derated
less (GRT-0704). Setup on the global routes is the best of the three runs;
hold is about the same as cagg-11's and is left to the ECO on the routed
top. No detailed route was started in this working session.

Worst paths on the global routes
--------------------------------

A session on the result (estimate_parasitics -global_routing, the flow's
load script and RC settings, as in the stage's own slack report):

.. code-block:: text

   setup -232.3 ps at SS: u_queue1.read_word_q[78] (x about 60 um) to
        u_merge.g_port[1].ahead_units_q[0][13] in the east column; the last net,
        behind place18512 (BUFx3, 53.9 fF, 134.8 ps slew), takes 356 ps; the data
        crosses the band in one cycle, and the stage repairs nothing
        (SKIP_INCREMENTAL_REPAIR = 1)
   hold -389.2 ps at FF: u_core_regs.flush_timeout[3] to u_core_regs.count_q[1][39]
   worst 2,000 setup endpoints, by unit of those under zero: u_queue5 175,
        u_queue0 98, u_merge 80, u_core_regs 61, u_read_bus2 50, u_read_bus3 46,
        u_packer 34, u_queue4 30, u_dedup 24, u_regs 15, u_axi 14

The worst setup paths now end in long single-cycle nets from the western
queues to the merge, which a repair on the global routes would buffer; the
read bus has its register stages, the queues' stamps and lengths to the
merge have none.
