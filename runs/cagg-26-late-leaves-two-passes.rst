cagg 26: late leaves in two passes, clock-gate nets left out (not kept)
=======================================================================

cagg-24 moved 60 of 61 late leaves and brought core_clk's register spread
from 171.7 to 132.4 ps at SS, but hung eight AXI leaves on nets that feed a
clock gate's delay stages (up to 65.7 ps early) and left 57 leaves 30 to 60
ps late. cagg-26 is cagg-23's placement with a second version of the hook
(not committed): nets that feed a clock gate are no candidates, a second pass
takes the leaves that are late after the first, and leaves more than 25 ps
ahead of the mean get delay stages. 6 threads beside other runs.

.. code-block:: text

   clock core_clk, pass 1: 61 leaves more than 25.0 ps after the mean of 598.1 ps
   clock core_clk, pass 2: 72 leaves more than 25.0 ps after the mean of 597.6 ps
   clock core_clk: 96 of 133 late leaves moved, 8 buffers removed, 0 early leaves padded;
     mean 597.8 ps, register spread 132.4 ps at the slow corner
   after the taps and lock-up latches: mean insertion 608.2 ps, register spread 133.9 ps
     (cagg-24: 607.6 ps, 132.4 ps)
   setup repair after the tree: -58.1 ps at u_axi.g_wdata[3].u_gate.u_icg/ENA, 507 endpoints
     (cagg-24: -57.4 ps, 488); the hold repair had not ended when this record was written

   lag behind the mean of the 133 leaves tried, after their pass (ps):
     min -17.2, tenth percentile -4.5, median 12.5, ninetieth percentile 52.3, max 71.4

The overshoot is gone (no leaf ends more than 17.2 ps early), but the first
pass's moves load the upper nets, so that more leaves are late after it (72)
than before it (61), and a tenth of the leaves tried end 52 to 71 ps late
with no earlier net within reach that does better. The spread is no better
than cagg-24's, so this version was not kept; the committed hook is
cagg-24's. A leaf that stays late this way needs a shorter path from the
root, not another parent at the same depth: in the AXI corner both upper
nets that serve it stand 55 to 78 um from their leaves.
