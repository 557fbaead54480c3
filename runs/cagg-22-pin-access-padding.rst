cagg 22: pin-access padding in the east column and the north strip
==================================================================

After two router iterations of cagg-20, the east column (5,412 markers) and
M2 end-of-line keep-out (2,368) were the largest groups, in regions that are
only 20 to 23% used. Their cells stand as close as in the queue channels. The
top's detailed placement hook can now keep free sites on either side of each
cell there (TOP_PAD_SITES, 0 by default). cagg-22 is cagg-21's resized
placement with TOP_PAD_SITES = 1, and everything after it on 6 threads at
lower priority beside cagg-21.

.. code-block:: text

   Padding: 55253 cells of the east column and the north strip, 1 sites a side

                                   cagg-21        cagg-22
   legalized HPWL                  1,395,266 um   1,401,086 um
   average / max displacement      0.3 / 75.9 um  0.4 / 75.9 um
   placed setup (ideal clocks)     +0.2 ps        +0.0 ps
   core_clk register spread (SS)   114.6 ps       111.7 ps
   setup after the tree            -61.9 ps       -92.9 ps (u_axi.g_wdata[3].u_gate.u_icg/ENA)
   hold after the tree             -139.3 ps      -111.1 ps
   hold buffers after the tree     11,230         11,690
   global route overflow           577            600 (M6 473)
   setup on the global routes      -442.4 ps      -658.4 ps (both at u_packer.head_data_q[152])

The padding is applied only by the placement stage's legalizer; the tree's and
the repairs' legalizations place their cells without it.

The comparison the padding was made for, the detailed router's markers in the
two regions, was not run: with 600 overflow and -658 ps, neither global route
is ready for detailed routing. On the global route the padding costs 23 more
overflow and 216 ps more on the packer's head data. TOP_PAD_SITES stays 0.
Both runs placed the top on views of the placed partition (see cagg-21), so
the padding has to be judged again on a placement from the routed views.
