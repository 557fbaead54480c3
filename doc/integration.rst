Lemvig-CAGG integration notes
=============================

``cagg`` is a hard block of 559.872 x 280.8 um in ASAP7 (core inset 1.08 um on
every side). The eight port partitions ``u_port0`` to ``u_port7`` stand in a
row along the south edge, the queue band of 16 ``fakeram_256x128`` lies above
them, and an east column holds the merge, the duplicate table, the two block
buffers and the AXI4 write master. The block routes M1 to M7 and has its supply
pins on M7. The signal pins of the pin plan are on M3, on the south and north
edges only. What the ports do is given in the Lemvig-CAGG interface
specification, and the floorplan and clocking are derived in the Lemvig-CAGG
implementation plan. These notes collect what the chip needs in order to place
the block.

The block is not signed off. The only routed top is run cagg-10 (commit
4ece0cb). Its detailed route stopped after two iterations with 13,381 router
markers, and detours in its global route stand in the upper levels of its
core_clk tree. None of the later top runs (cagg-11 to cagg-17, cagg-14 being
the whole committed flow from the floorplan) has a finished detailed route.
Every figure below
names its run, and a figure from any top run comes from a database that is not
signed off. The partition signs off on the present RTL and flow: cagg_port-15 ended
SIGNOFF PASS (commit 686a54b's files), with its figures in runs/signoff.csv.
The top figures below come from runs on earlier partition views.

The chip takes the top as its routed database gives it (DEF, netlist, SPEF
and GDS, with the partition's layout merged into the GDS), with the SDC of each
mode from ``constraints/``. ``make handoff`` writes these, with a LEF and a
Liberty view of the top for each corner, into one folder per level.

Pin plan
--------

The pins are placed by ``flow/cagg/pins.tcl`` from the lists in
``flow/cagg/plan.tcl`` (``top_pins``). Each group is spread evenly over its
span, in list order, and each pin goes to the free M3 track nearest its slot.
A pin is an M3 shape of 0.018 x 0.2 um on the die edge. The spans below are
set by the scripts. The positions quoted for single pins are pin centres read
from cagg-10's DEF, and the pin scripts have not changed since.

South edge, west to east (1,007 pins on M3):

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 12

   * - group
     - pins
     - span (um)
     - pitch (um)
   * - receive port N (N = 0 to 7)
     - 78 each
     - 9.208 + 53.568 N to 52.568 + 53.568 N (1 um inside partition N)
     - 0.556
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 428.544 to 436.752 (the channel east of partition 7)
     - 4.104
   * - AXI4 write channels
     - 381
     - 437.752 to 558.872 (the east column, 1 um from the corner)
     - 0.318

Within receive port N the order from the west is ``rxN_keep[0:7]``,
``rxN_valid``, ``rxN_sop``, ``rxN_eop``, ``rxN_err``, ``rxN_data[0:31]``,
``rxN_clk``, ``rxN_rst_n`` and ``rxN_data[32:63]``. These are the positions of
the partition's own south pins, so each stream runs straight north through its
``cagg_rx_stage`` row into the partition. Port 0's pins run from 9.477 um
(``rx0_keep[0]``) to 52.281 um (``rx0_data[63]``) in cagg-10, and each further
port is 53.568 um to the east.

The AXI pins follow in the order ``axi_awaddr[0:63]``, ``axi_awlen[0:7]``,
``axi_awsize[0:2]``, ``axi_awburst[0:1]``, ``axi_awcache[0:3]``,
``axi_awprot[0:2]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[0:255]``,
``axi_wstrb[0:31]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[0:1]``, ``axi_bvalid`` and ``axi_bready``. In cagg-10
``axi_wdata`` runs from 465.237 to 546.309 um.

North edge, west to east (248 pins on M3, spread from 20.0 to 539.872 um, a
pitch of 2.096 um). The positions in the last column are those of cagg-10,
whose plan listed 232 of these pins at a pitch of 2.241 um:

.. list-table::
   :header-rows: 1
   :widths: 20 8 46 20

   * - group
     - pins
     - order
     - cagg-10 (um)
   * - register port
     - 86
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_err``,
       ``reg_rdata[0:31]``
     - 21.105 to 211.581
   * - time
     - 65
     - ``ts_clk``, ``time_gray[0:63]``
     - 213.849 to 357.237
   * - scan
     - 97
     - ``scan_en``, ``scan_in[0:47]``, ``scan_out[0:47]``
     - 359.469 to 538.749 (81 pins)

The east and west edges carry no pins. The supply pins are the M7 straps
described under Supplies.

Up to cagg-14 the plan listed only 40 of the 48 scan inputs and outputs, and
the flow's own pin placer put ``scan_in[40:47]`` and ``scan_out[40:47]`` on M4
or M5 wherever it found room (in cagg-10 at the south-west corner and between
partitions 2 and 3). The plan now lists all of them, and the floorplan check
fails on any signal pin outside the plan. No routed top has been built with
the full plan yet.

Clock pins and insertion delay
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 12 38

   * - pin
     - place (cagg-10, um)
     - frequency
     - period
     - tree target at SS
   * - ``core_clk``
     - south, 430.605
     - 1.171875 GHz
     - 853.333 ps
     - 600 ps from the pin to every register, partitions included, skew
       100 ps at every corner
   * - ``rx0_clk`` to ``rx7_clk``
     - south, 33.957, 87.525, 141.093, 194.661, 248.229, 301.797, 355.365,
       408.933
     - 390.625 MHz
     - 2,560 ps
     - 350 ps, skew 80 ps, matched to the partition's own tree
   * - ``ts_clk``
     - north, 213.849
     - 250 MHz
     - 4,000 ps
     - none (small tree in the north strip)
   * - ``cfg_clk``
     - north, 21.105
     - 100 MHz
     - 10,000 ps
     - none (small tree in the north strip)

None of the databases measured below is signed off. The targets are
``CLOCK_INSERTION_PS`` in ``flow/cagg/config.mk``. The PCIe bridge shares
``core_clk`` and must be built to the same 600 ps. One tree cannot give the
same delay at every corner, so the target is set at SS and the other corners
are reported beside it. Insertion is measured by ``scripts/report_clocks.tcl``
(``make report-clocks-top``) as the mean, over the top's own registers, of the
midpoint between early and late arrival of the active edge. The SRAMs, the
partitions and the clock gates are not counted in the mean, and the window
figures add each partition's internal tree from its Liberty view.

``core_clk``, mean insertion and register spread of the top:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - database (parasitics)
     - SS
     - TT
     - FF
     - spread SS / TT / FF
   * - target
     - 600 ps
     - no target
     - no target
     - 100 ps at each
   * - cagg-09 after the tree, ``make report-clocks-top`` (estimated, clock
       wires on M5)
     - 609.7 ps
     - not recorded
     - not recorded
     - 97.1 / 112.8 / 126.1 ps
   * - cagg-14 after the tree, the tree step's own measure (estimated)
     - 611.2 ps
     - not measured
     - not measured
     - 140.9 ps / not measured
   * - cagg-29, the clock nets routed alone (their own detailed routes,
       extracted; cagg_port-15's views)
     - 591.3 ps
     - 469.3 ps
     - 401.0 ps
     - 74.2 / 76.8 / 78.3 ps (window with the partitions' registers
       and the SRAM pins 143.2 / 132.1 / 133.0 ps)
   * - cagg-10 routed, ``make report-clocks-top`` (the flow's SPEF)
     - 1,089.5 ps
     - 919.4 ps
     - 820.9 ps
     - 704.9 / 670.4 / 649.7 ps

cagg-10's registers range from 590.1 to 1,295.0 ps at SS, 442.0 to 1,112.4 ps
at TT and 359.1 to 1,008.8 ps at FF, and its window with the partitions'
registers and the SRAM pins is 751.3 / 710.0 / 687.6 ps. These figures show
the detours of that run's global route, not the tree as built. The flow now
routes the clock nets first and alone and routes the other nets around their
wires, which keeps the tree's balance (cagg-29). cagg-09 and
cagg-14 are trees before routing. cagg-29's tree is within its 600 ps at SS
(591.3 ps) and measures 401.0 ps at FF, where the implementation plan had
estimated about 350 ps.

Receive, time and register clocks of the top:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock and database
     - SS
     - TT
     - FF
   * - ``rxN_clk``, cagg-14 after the tree (tree step, estimated)
     - 361.2 to 362.1 ps, spread 65.2 to 65.8 ps
     - not measured
     - not measured
   * - ``rxN_clk``, cagg-10 routed
     - 341.0 to 364.7 ps, window with the partition 87.3 to 94.1 ps
     - 254.0 to 271.7 ps, window 43.5 to 47.4 ps
     - 204.1 to 218.4 ps, window 24.4 to 27.3 ps
   * - ``ts_clk``, cagg-14 after the tree
     - 91.7 ps, spread 12.3 ps
     - not measured
     - not measured
   * - ``ts_clk``, cagg-10 routed
     - 176.5 ps
     - 134.3 ps
     - 112.1 ps
   * - ``cfg_clk``, cagg-14 after the tree
     - 335.2 ps, spread 154.1 ps
     - not measured
     - not measured
   * - ``cfg_clk``, cagg-10 routed
     - 522.3 ps, spread 266.1 ps
     - 441.1 ps, spread 249.0 ps
     - 396.4 ps, spread 242.3 ps

The top's ``rxN_clk`` registers are the 76 flops of ``cagg_rx_stage`` and one
scan lock-up latch, which is the latest register of each receive clock. Inside
the partition the trees measure, from the partition pin, 288.7 / 219.2 /
179.7 ps for ``core_clk`` and 340.5 / 260.9 / 215.8 ps for ``rx_clk`` at SS /
TT / FF (``make report-clocks-port`` on cagg_port-15).

Port budgets
------------

The budgets are set in ``constraints/cagg.func.sdc`` and ``cagg.shift.sdc``
and held by the sign-off's port checks (``signoff/cagg.limits.toml`` for
``func``, ``signoff/cagg.toml`` for ``shift``). Every
input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded
with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - input delay max / min
     - output delay max / min
   * - ``rxN_data``, ``rxN_keep``, ``rxN_valid``, ``rxN_sop``, ``rxN_eop``,
       ``rxN_err``
     - ``rxN_clk``
     - 1,150 / 60 ps
     -
   * - ``axi_awready``, ``axi_wready``, ``axi_bresp``, ``axi_bvalid``
     - ``core_clk``
     - 430 / 0 ps
     -
   * - the other ``axi_`` ports
     - ``core_clk``
     -
     - 430 / 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 4,000 / 0 ps
     -
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 4,000 / 0 ps
   * - ``time_gray``
     - ``ts_clk``
     - 1,800 / 0 ps
     -
   * - ``scan_in`` (shift)
     - ``scan_clk``
     - 3,000 / 50 ps
     -
   * - ``scan_out`` (shift)
     - ``scan_clk``
     -
     - 3,000 / 0 ps

An input delay of 1,150 / 60 ps means that the data is valid 1,150 ps after the
clock point and held 60 ps after it. An output delay of 430 ps is the time that
the neighbour keeps for itself before its next clock point. In ``shift`` the
functional ports keep these budgets against ``scan_clk``, and the tester holds
them still. In ``func`` the scan outputs carry a 430 ps budget on ``core_clk``
with a false path to them, and ``scan_in`` is held at 0.

The clock point is not the clock pin. Each budget counts from the clock pin of
the top register whose arrival lies nearest the mean arrival of that clock over
the top's own registers, at every corner (``at_mean_arrival`` in the
sign-off's SDC library). Registers inside the partitions, the SRAMs and the
clock gates are left out of that mean. So a budget counts from the edge at the
pin plus the block's mean insertion, 600 ps for ``core_clk`` at SS by target,
and a neighbour whose tree is built to the same insertion sees the budget as
written. For example, with one edge reaching both blocks' clock pins at the
same time, the bridge launches ``axi_awready`` from a register clocked about
600 ps after that edge, and ``cagg`` expects it at its pin no later than 430 ps
after its own mean register clock. Skew in the chip's distribution between the
two pins comes on top of the budgets.

This is also why each receive stream is registered at the top by
``cagg_rx_stage`` on a tree matched to the partition's. Without it the 60 ps
hold would count from the pin against the partition's hidden 350 ps tree
(Lemvig-CAGG implementation plan, section Clock trees).

The bridge must accept AXI write data before, with or after its address, and up
to two bursts outstanding. Each burst is 64 beats of 32 bytes (INCR,
``axi_awcache`` 4'b0011, every strobe set), and ``axi_awaddr[10:0]`` is always
0, because the ring base is 2 KB aligned. The implementation plan's worst load
completes a block every 73 ns, so a write response later than about 145 ns
makes the master wait (section Host memory).

Resets
------

Each reset is active low, asserted asynchronously and released through a
``cagg_reset_sync`` in every clock that it reaches. In that synchronizer the
assertion also passes two plain flops, so it reaches the registers on clock
edges, and ``core_clk`` and ``cfg_clk`` must run while their resets are low.
The timing constraints give each reset input a zero delay on its own clock and
bound it by that clock's period, with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 46 12

   * - reset
     - synchronized into
     - min. low
     - what it does alone
     - bound at the pin
   * - ``rxN_rst_n``
     - ``rx_clk`` of port N, status into ``core_clk`` and ``cfg_clk``
     - 50 ns
     - Clears port N's receive, rule and CRC state, its registers and its
       counters. The frame being received is dropped. Records already
       committed to the port FIFO are kept and delivered. Register accesses to
       the port end with ``reg_err``.
     - 2,560 ps
   * - ``core_rst_n``
     - ``core_clk``, every ``rx_clk``, ``cfg_clk``
     - 50 ns
     - Clears every ``core_clk`` register and both pointers of every port FIFO,
       so every frame not yet written to host memory is lost. Port registers
       and counters are kept. The duplicate table is swept clear for 2,048
       core cycles after the release.
     - 853.333 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 80 ns
     - Clears the register port. An access in progress ends without
       ``reg_ack``. Core and port registers keep their values.
     - 10,000 ps

The minimum lengths are those of the Lemvig-CAGG interface specification,
section Resets, and the implementation plan derives them stage by stage. The
chip must also keep to these rules from the same section:

- ``core_rst_n`` is asserted together with the bridge's AXI reset, because a
  burst in flight is abandoned. The master drives ``axi_awvalid``,
  ``axi_wvalid`` and ``axi_bready`` low from the fifth core cycle after
  ``core_rst_n`` falls until the reset has ended.
- A receive port ignores beats while in reset and for up to 8 ``rxN_clk``
  cycles after ``rxN_rst_n`` rises.
- A receive clock may be stopped during a reset. After ``core_rst_n`` rises,
  the port then stays in reset as seen by the core until its clock has run
  for at least 5 cycles, and it leaves within 8 cycles of its clock plus the
  crossing into ``core_clk``. The same holds at power-up.
- A ``reg_req`` that is high in the first cycle after ``cfg_rst_n`` rises is
  taken within 4 cycles and completes normally.

The time base register has no reset, and ``time_gray`` must step by exactly one
on every ``ts_clk`` edge.

Scan
----

There are 48 chains. Chains 0 to 31 run through the partitions, four in each
(port N carries chains 4N to 4N + 3 on ``scan_in[4N+3:4N]`` and
``scan_out[4N+3:4N]``), and chains 32 to 47 run through the top on
``scan_in[32:47]`` and ``scan_out[32:47]``. The chains are stitched after
global placement by ``flow/scan_stitch.tcl``, by location within one clock
tree, after ``flow/scan_swap.tcl`` has turned every ``DFFHQN`` flop into an
``SDFH`` scan flop with ``SE`` on ``scan_en``. The synchronizer stages
(``stage1_q``, ``stage2_q``, and ``sync_q`` and ``plain_q`` of each reset
synchronizer) stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - chains
     - level
     - flops a chain
     - lock-up latches
   * - 0 to 31
     - partition, 4 a copy
     - 1,005 or 1,006
     - one in each partition's first chain, where it passes from the
       ``core_clk`` read side to ``rx_clk``
   * - 32 to 46
     - top
     - 1,241
     - chain 32 has one, from ``cfg_clk`` to ``core_clk``
   * - 47
     - top
     - 1,239
     - nine, from ``core_clk`` through ``rx0_clk`` to ``rx7_clk`` and then
       ``ts_clk``

The partition figures are from the chain stitch log of cagg_port-15 and the top
figures from the stitch logs of cagg-10's placement and of cagg-14, which
agree. Each lock-up latch (``scan_lockup_*``, a ``DLLx1`` open while its
launching clock is low) gives the next tree half a shift period of hold. The
``SDFH`` flop has only an inverted output, so the data inverts at every flop of
a chain. ``scripts/scan_chains.py`` traces every chain from the netlist and
writes its length and polarity for the shift simulation.

In shift mode (``constraints/cagg.shift.sdc``) ``scan_en`` is held at 1 and
one 100 MHz clock, ``scan_clk``, drives all eleven clock pins from one tester
source, so the chains see the real insertion of every tree. The shift
simulation (``make scan-shift-top``) sets ``scan_in`` after the falling edge,
reads ``scan_out`` 1 ns before the rising edge, holds every reset high and the
other inputs at 0. It passed on the routed top with 48 chains in 1,807 shift
cycles (cagg-10, ``make scan-shift-top-routed``). The shift constraints keep
the hold exceptions of the functional crossings (the synchronizers' first
stages, the register handshake's held data and the time bus into each
partition). The simulation holds every pin that those exceptions name at X, so
a pass shows that no chain depends on them. Between the north pins and each
partition's scan pins on its west edge, the partition's shift constraints leave
3,000 ps each way to the top's route (``constraints/cagg_port.shift.sdc``).

In ``func`` ``scan_en`` must be 0. The project has constraints for the
functional and shift modes only. There are no capture-mode constraints and no
test patterns.

Supplies and IR drop
--------------------

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um
for each net, running the full height of the die (``flow/cagg/pdn.tcl``). There
are 52 of each net. Their centres lie at x = 6.48 + 10.8 k um for VSS and
x = 7.152 + 10.8 k um for VDD (k = 0 to 51), as ``make power-sources-top``
read them from the floorplan database. Below M7 the top has its own M5 and M6
straps, and its M6 straps land on the partitions' M5 supply straps.

The static drop is analysed with the chip's M8 straps taken to cross the M7
straps every 21.6 um for each net, with a feed point on every M7 strap at every
crossing of the same net. VDD is fed at y = 10.8 + 21.6 k um (k = 0 to 12, 676
points) and VSS at y = 21.6 k um (k = 1 to 12, 624 points). These points are
the ``[power]`` table of ``signoff/cagg.toml``. The chip's grid must drop onto
the M7 straps at least this densely. For a different pitch the table is
written again (``make power-sources-top PITCH=...``, into
``build/power_sources_cagg.toml``), and a different offset needs a change to
``scripts/power_sources.tcl``. The sign-off's IR check must then run again.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - level
     - limit
     - measured
     - run
   * - top, from the feed points
     - 2%
     - VDD 0.76%, VSS 0.75% (the flow's own analysis 0.79%)
     - cagg-10 sign-off (first run), cagg-10 final report
   * - partition, from the top's M6 straps
     - 1%
     - 0.26%
     - cagg_port-15 sign-off
   * - sum at a partition cell
     - 3%
     - at most 1.02%
     - the two above added

The limits are in ``signoff/cagg.limits.toml`` and
``signoff/cagg_port.limits.toml``. The two levels' drops add at a partition
cell, and adding the two worst figures overstates the sum, since they need not
lie at the same place. The block thus uses at most 1.02% of the 3% that it was
given, from ideal feed points, and leaves at least 1.98% unused. The drop of
the chip's grid above M8 is not part of these figures. The analysis takes 4 mW
for each ``fakeram_256x128``, 3 mW for the ``fakeram7_2048x39`` and each
``fakeram7_64x256``, and 1.5 mW for each ``fakeregfile_128x64``. The
sign-off reports 346.6 mW for the routed top (cagg-10) and 17.7 mW for one
partition (cagg_port-15).

Partition placement
-------------------

The partition is hardened once. Its abstract is one LEF
(``cagg_port.lef``) and one Liberty view a corner (``cagg_port_slow``,
``_typical`` and ``_fast``), written by ``make views-port`` from the database
after its ECO, and its layout is merged into the top's GDS. The top places the
same abstract eight times, every copy in R0, at
x = ``top_partition_x`` N = 8.208 + 53.568 N um and y = 6.48 um
(``flow/cagg/plan.tcl`` and ``flow/cagg/macros.tcl``):

============ ============= ======== =============
instance     x (um)        y (um)   orientation
============ ============= ======== =============
``u_port0``  8.208         6.48     R0
``u_port1``  61.776        6.48     R0
``u_port2``  115.344       6.48     R0
``u_port3``  168.912       6.48     R0
``u_port4``  222.480       6.48     R0
``u_port5``  276.048       6.48     R0
``u_port6``  329.616       6.48     R0
``u_port7``  383.184       6.48     R0
============ ============= ======== =============

The partition is 45.36 x 162 um, so the channels between copies are 8.208 um
wide. Its width and height are multiples of 0.432 and 2.16 um, and so are the
positions, so every copy lands on the same site, row and M4/M5 track grid, and
the top's M6 straps cross every copy's M5 straps at the same places. One
abstract is therefore valid for all eight. The top's tree takes each
partition's ``core_clk`` and ``rx_clk`` pin off the tree and taps it early by
the partition's own insertion in its slow view, so that the partition's
registers line up with the top's.

The top runs up to cagg-18 were built on views written without the
partition's wire parasitics (the extraction in the view's own session did not
reach the timer), which put q_valid's clock-to-output 85 ps early at SS and
the partition's core_clk insertion 48 ps short. ``make views-port`` now reads
the partition's routed SPEF, and cagg-19 is the first top tree built on such
views (cagg_port-11's). A Liberty view of the top is written by
``make handoff``, with the same caveat that the timing model leaves out the
wire from each output buffer to its pin (13.6 to 14.5 ps on the AXI outputs
of cagg-10).

A derivative must redo the figures that its change reaches:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - figures to redo
   * - partition RTL or ``RULES`` (4 to 12)
     - the partition to its ECO and its sign-off, its views, then the top
       from placement: the tree's partition taps, the clock tables above,
       the chain lengths, flat timing, the top's scan shift run, the IR drop
       of both levels and the top's sign-off
   * - partition outline
     - all of the above and the top floorplan. ``plan.tcl`` reads the
       partition size from ``flow/cagg_port/config.mk``, so the positions
       and the receive pin spans follow, but the die, the east column and
       the queue band height are fixed numbers there and must be derived
       again.
   * - partitions that differ by port
     - a master and a set of views for each variant, because the top's flow
       names one partition master (``CTS_EARLY_MACROS``,
       ``CTS_BLOCK_VIEWS``)
   * - the top alone
     - the top's figures. The partition's sign-off stands.
   * - the chip's M8 grid or the neighbours' trees
     - the IR table if the M8 straps cross elsewhere, and the port budgets
       if a neighbour's tree is not built to 600 ps (``core_clk``) or
       350 ps (``rxN_clk``) at SS

Known limits
------------

The Lemvig-CAGG interface specification states these limits, and the chip and
its software must live with them:

- Frames of 65 to 69 bytes at line rate on all eight ports need up to 0.4%
  more than the read path gives. After about 0.5 ms of such traffic some
  frames are dropped and counted (section Throughput).
- A frame that stays open for more than about 2.56 us (8,000 bytes at line
  rate) on one port, while the other seven run 64-byte frames at line rate,
  causes drops on the other ports, which are counted there. Pauses inside a
  frame count as open time (section Ordering).
- With line rate on every port and frames of several KB on several ports, some
  frames can be dropped and counted (section Ordering).
- Frames under 48 bytes that arrive more often than once every 10.5 receive
  cycles can come faster than the port FIFO is written, and are then dropped
  and counted (section Receive stream).
- A frame that starts within 8 receive cycles after its clock restarts carries
  the stamp from before the stop and comes out late (section Time input).
- Records left in a port's FIFO when the port enters reset can come out late
  (section Ordering).
- While ``STATUS.TIME_STOPPED`` is set, frames with the same frozen stamp can
  leave out of port order (section Ordering).
- A port write under way when a core reset begins can take effect although the
  access ends with ``reg_err`` (section Register port).
- ``RING_BASE`` and ``RING_BLOCKS`` must not change while ``CTRL.RUN`` is 1
  (section Register port), and ``core_clk`` and ``cfg_clk`` must run whenever
  the block is used (section Clocks).
- The specification gives no pin timing and names no scan mode beyond the
  chain numbering. The budgets above are the constraints'.

Some of its rules rest on a model or a report rather than the testbench. The
Lemvig-CAGG verification plan, section Not covered, leaves out a stopped
``core_clk`` or ``cfg_clk``, rings of more than 256 blocks and the 134 ms
ageing of duplicate-table entries, which the duplicate-pipeline model covers
(Lemvig-CAGG design review, row C4). Rows R11 to R14 of the design review (SRAM
hold, the matched receive trees, shift hold and insertion by corner) are
covered by the sign-off's timing and the project's clock and flat timing
reports, and on the routed top (cagg-10) these miss.

The implementation adds these open points for the chip. All but the missing
scan pins are listed in ``signoff/pending``.

- On cagg-10 the sign-off's port skew of ``core_clk`` is 0.489 ns at SS against
  0.043 ns. The earliest port register (``u_axi.g_wdata[0].slice_q[25]``) is
  clocked at 0.600 ns against a mean of 1.089 ns, and 287 of the 325 port
  registers are over. Output hold of ``axi_wdata`` misses by 343.8 / 363.7 /
  371.0 ps and of ``scan_out`` by 424.6 / 404.1 / 392.6 ps at SS / TT / FF.
  The budgets toward the bridge can only hold once the tree meets its target
  on a clean route.
- The top's scan inputs ``scan_in[32:47]`` meet a scan flop with no buffer,
  and the sign-off reads a slew of 1.838 ns behind ``scan_in[47]`` (cagg-10).
  ``make eco-top`` buffers them and has not run.
- The routed top's LVS finds 592 shorts, VDD to VSS among them, and routing
  and DRC are not clean (cagg-10 sign-off). The GDS of cagg-10 is not fit for
  the chip.
