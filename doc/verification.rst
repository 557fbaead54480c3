Lemvig-CAGG verification
========================

The top-level testbench drives Lemvig-CAGG only through its ports and judges every
record that reaches host memory against a reference model written from the
Lemvig-CAGG interface specification. It is built by Verilator (``--binary
--timing``) and runs once for each entry of its run list, each run ending with
``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

The bench is ``cagg_tb`` (``tb/cagg_tb.sv``) with the design as ``dut``. Around it
sit the pieces that a real card would have:

=================== =========================================================================
file                what it does
=================== =========================================================================
tb/cagg_tb_rx.sv    one receive driver per port: frames as beats, idle and stall cycles, cut
                    frames, stray beats, and random values on every pin that carries no
                    meaning (data past ``keep``, ``err`` before the last beat, anything
                    while ``valid`` is low)
tb/cagg_tb_axi.sv   AXI4 write slave: random or held ``awready`` and ``wready``, write
                    responses after 1 to 20 cycles, error responses on request, and the
                    protocol checks listed below
tb/cagg_tb_reg.sv   register requester and monitor of the register port rules
tb/cagg_tb_pkg.sv   state shared by these pieces, and host memory
tb/cagg_tb_tests.sv the runs and the host software, as a class in a package
tb/cagg_tb.sv       clocks, resets, the time base and the design
=================== =========================================================================

The packages must be read before the modules that import them, so the bench is
built from ``model/cagg_model.sv``, ``tb/cagg_tb_pkg.sv``, ``tb/cagg_tb_tests.sv``,
``tb/cagg_tb_rx.sv``, ``tb/cagg_tb_axi.sv``, ``tb/cagg_tb_reg.sv`` and
``tb/cagg_tb.sv``, in this order, followed by the RTL and ``tb/models``.

Inputs are driven on the falling edge of their clock and outputs are sampled
there too, half a cycle away from the edges that the design uses. The handshakes
that the bench records are therefore exactly those that the design sees, also in a
gate-level simulation without delays.

The time base counts one step on every ``ts_clk`` edge and puts the Gray code on
``time_gray`` 0.1 ns after the edge. The count starts a few microseconds before a
carry into bit 28 (bit 56 in the capture runs), which also wraps bits 24:0. The
duplicate window is therefore checked across the wrap of timestamp bits 24:8. The
merge also compares stamps that first differ in a high bit, both between ports and
between a release and the one before it, which a count starting near zero would
never give.

Host software is modelled as a host driver would work. When the write response
of a block arrives, software copies the block from host memory, walks the records
from block 0 following each header's captured length, across block ends and the
ring wrap, and every 100 ns writes ``RING_READ`` past the blocks that it has
copied. After a core reset the walk starts again at block 0.

Reference model
---------------

``model/cagg_model.sv`` is the package ``cagg_model``. Given what the bench drove,
its scoreboard decides for every frame whether it must be written, may be written
or must not be written, and predicts its header: wire and captured length,
truncation, port, rule matches, error flag, the signature (CRC-32 of bytes 0 to
``min(64, length - 4) - 1``, as zlib's ``crc32``), and the duplicate flag from a
copy of the 2,048-entry table. Records must appear per port in the order sent,
and across ports in non-decreasing timestamp order with the lower port first on
equal timestamps. The data bytes, the zero padding and the pad records are checked
as the walk meets them.

Some outcomes are timing-dependent, and the model accepts any outcome that the
specification allows:

- A timestamp is accepted in ``T - 4`` to ``T``, where ``T`` is either count that
  ``time_gray`` showed while the first beat was at the pins (the count may step once
  in that half cycle).
- A frame may be lost to a full FIFO only inside a window that a run opens (held
  AXI slave, held ``RING_READ``, ``RUN`` cleared, a frame longer than the
  loss-free limit). Every frame lost there must show up in its port's ``DROPPED``.
- A frame that ends within 32 receive cycles before a receive or core reset may or
  may not have been committed, and a frame whose first beat comes within 8 cycles
  after a receive reset may be ignored. The specification gives no commit latency
  before a reset, and 32 cycles is the bench's bound. Before a clock stop it gives
  16 cycles, which the clocks run checks directly.
- Every frame not yet in host memory when ``core_rst_n`` falls must never appear
  afterwards. Frames that end within 300 ns after the release may be lost.
- A frame that starts within 8 cycles after its receive clock restarts from a stop
  may carry the time count from before the stop and come out late. Where a run
  sends such a frame, its lower bound is the count when the clock stopped.
- The late flag is only accepted on frames of a port whose clock stopped or that
  was in reset shortly before, or while the time base was stopped. There the tie
  order is not checked either. A late frame must be older than the newest one
  released, and a frame that is older than the previous record must be late.
- Counters are predicted as ranges and compared when the traffic has settled.
  ``CAPTURED + DROPPED`` must equal the frames that passed the rules.

Where the specification does not settle a case, the model accepts either reading:

- whether a disabled port counts its frames in ``FRAMES`` and its error frames in
  ``ERRORS``, and whether a filtered error frame counts in ``ERRORS``
- whether a frame that meets a core reset counts in ``CAPTURED``, in ``DROPPED`` or
  in neither
- whether the late flag compares with the previous record or with the newest one
  released
- whether a clamp acts on the register field or on the whole written value (only
  one write of each clamped register sets bits beyond the field)
- whether an access abandoned by a cfg reset took effect
- whether an access that timed out on a stopped clock took effect when the clock
  returned (but never after a receive reset of that port)

Monitors
--------

Besides the records, these rules are checked on every cycle: the burst fields
(``awlen`` 63, ``awsize`` 5, INCR, ``awcache`` 0011, ``awprot`` 0, all strobes,
``wlast`` on beat 64), addresses ``RING_BASE + 2048 * index`` in ring order from
block 0, at most two bursts outstanding, no burst that would leave fewer than one
free block before ``RING_READ``, no burst while ``RUN`` is 0 or ``RING_BLOCKS``
is below 2, valid and payload held until ready, ``bready`` high out of reset and the
AXI outputs low in reset. On the register port the monitor checks one-cycle
``reg_ack``, no acknowledge without an access or in reset, ``reg_rdata`` 0 after a
write or an error, and an acknowledge within 400 cycles. The AXI and register
checks allow 4 and 3 cycles after a reset falls for the reset to reach the outputs.

Runs
----

Every run appends ``+period_ns`` and ignores it. A run ends with ``BENCH FAIL`` if
its watchdog of simulated time expires.

.. table:: Run list (simulated time, and wall time on the RTL with one thread)

   ========================== ======================================================== ===== ======
   plusargs                   checks                                                   us    s
   ========================== ======================================================== ===== ======
   ``+test=workload``         eight ports of 64-byte frames at line rate, every clock  31    2.3
                              at its nominal period; ``line_rate_drops``; a 3 us AXI
                              hold, then ``release_cycles_per_kiloframe``; a backlog
                              on port 0 alone
   ``+test=capture +seed=1``  random lengths 1 to 6,000 bytes, gaps, stalls, error     37    1.4
                              frames, rules with offsets and masks, ``FILTER``,
                              ``SNAP`` (with clamps), frames starting in the same
                              cycle on two ports, a disabled port, random AXI stalls,
                              every counter; a carry of the count into bit 56 in
                              mid-traffic
   ``+test=capture +seed=2``  the same with other random choices                       37    1.6
   ``+test=long_frames``      1,518, 1,920 and 2,000 bytes at line rate on all ports;  36    1.8
                              8,600 and 9,000 bytes on port 0 against 64-byte line
                              rate; back-to-back 1,518 with the 586-cycle idle
                              timeout; 1,009-byte records across block ends;
                              ``CTRL.FILTER`` and ``SNAP`` written in the middle of a
                              1,518-byte frame on port 0 (the frame keeps the values
                              of its first beat)
   ``+test=duplicates``       different and copied 64-byte frames, copies on one table 46    2.1
                              index back to back, copies spread over idle time, an
                              entry cleared under a window of 1 and its copy 10 us
                              later with the window raised to 100 (not a duplicate), a
                              copy held 5 us behind back-pressure, ``DUP_DROP``,
                              ``DUP_WINDOW`` 0
   ``+test=reset_receive``    power-up with two receive clocks stopped, each receive   41    1.8
                              reset alone at 50 ns in traffic, the reset swept over 30
                              cycles around a frame's end and commit with frames 0 to
                              12 cycles after the release, a one-beat error frame on
                              port 0 at each of 0 to 10 cycles after a reset
                              (``FRAMES`` must equal ``ERRORS``), committed frames
                              kept, frames inside a reset, an access in the first
                              cycle after the reset, random resets
   ``+test=reset_core``       core reset alone at 50 ns in traffic (top registers      50    3.0
                              reset, port registers and counters kept, ring from block
                              0), swept over 28 cycles around a frame's end, with port
                              5's clock stopped, accesses during and in the first
                              cycle after it; port 3's clock stopped over a core reset
                              and then stepped one edge at a time (``PORT_IN_RESET``
                              read at each edge must clear within 8 cycles, and a
                              frame whose first beat comes at the next edge must be
                              captured); cfg reset in each of 16 cycles of an access,
                              held and abandoned; a frame and two copies around the
                              table sweep after a core reset (none flagged); all
                              resets together at 80 ns; four random reset mixes
   ``+test=registers``        reset values, read and write, clamps, W1C (also while    80    2.6
                              time is stopped, when the sticky bit stays set),
                              read-only and unlisted addresses, ``RULE_VALUE`` of
                              every rule of every port read back after later accesses
                              to other registers of that port, ``reg_addr[1:0]``,
                              back-to-back and held requests, reads of each port's own
                              ``RULE_VALUE`` after different numbers of accesses to
                              the other ports (some while the port's clock pauses for
                              200 ns), a port in reset, reads of port 2's ``SNAP`` and
                              port 6's ``CTRL`` with the port's receive reset (50 to
                              70 ns) falling 0 to 80 ns after ``reg_req`` rises, in
                              1 ns steps (each read gives the value from before the
                              reset, the reset value or ``reg_err``), timeout, stale
                              and late acknowledge, no replay after a receive reset,
                              top registers in and after a core reset
   ``+test=clocks``           1,200-byte frames on ports 1 to 7, started in port order 41    2.0
                              before a carry into bit 28 and ended after it, port 0
                              idle; detuned receive clocks, a receive clock stopped in
                              mid-frame (``PORT_ALIVE``, others keep flowing), the
                              clocks of the odd and then of the even ports stopped
                              while the others send (their frames must be written
                              before the clocks return), port 0's clock stopped 16
                              cycles after a frame's end in each of the 16 phases of
                              its idle marker timer (the frame must be written
                              meanwhile), the time base stopped (``TIME_STOPPED``)
   ``+test=framing``          a frame without an end, sop inside a frame on every port 43    2.4
                              (the words of the cut frames look like record
                              descriptors), 63 and 64 idle cycles inside a frame,
                              stray beats, every last-beat byte count, frames of
                              16,383, 16,384 and 20,000 bytes, then 16,384 or 20,000
                              bytes on each of the other ports, each followed by a
                              100-byte frame that must be captured
   ``+test=ring``             a ring of 4 blocks with random AXI stalls, ``RING_READ`` 41    1.8
                              held, error responses, ``FLUSH_TIMEOUT`` (not before,
                              and after, and lowered while a part block waits),
                              ``RUN`` cleared, ``RING_BLOCKS`` of 1 and 2
   ========================== ======================================================== ===== ======

The eleven runs took 23 s together in the sign-off's bench check of this bench on
the RTL of fd64bf2 (two at a time, on a machine shared with a routing run).

Throughput figures
------------------

``release_cycles_per_kiloframe`` is taken in the workload run. All eight ports run
64-byte frames at line rate, and the AXI slave holds ``awready`` and ``wready``
low for 3 us, so that the queues fill. When it lets go, traffic continues, and the
bench counts the frame records in the order written. The figure is the number of
core cycles between the write beats that carry the headers of the first record to
start a block at or after the 100th record after the release and the first to
start a block at or after the 1,100th, scaled to 1,000 records. The first 100
skip the blocks that were already packed. Because traffic arrives at 297.6 million
frames a second and the merge may release 390.6 million, the backlog lasts well past the 1,100th record, so the
figure measures the release rate. The backlog is about 900 frames, which at a net
drain of 93 million frames a second lasts for about 3,800 records. At one frame
every three core cycles the figure is 3,000. A backlog that ran dry would show as
a figure near 3,940, above the limit.

``single_port_cycles_per_kiloframe`` repeats this for a backlog of 64-byte frames
on port 0 alone, so that successive releases come from the same port. The queues
of one port hold only about 150 such frames, so the figure is taken between the
first record that starts a block after the two blocks that were packed before
the release, and the last block start that the backlog fills completely. Block
starts are used for both figures so that the position of a header inside its
burst does not enter them.

``line_rate_drops`` counts the frames sent at line rate before the hold (and
after the queues have drained) that never reached host memory, or the sum of the
ports' ``DROPPED`` counters before the hold if that is larger.

Design review coverage
----------------------

==== =========================================================== =====================
id   bench case                                                  run
==== =========================================================== =====================
R1   two different 64-byte frames with good FCS on two ports     duplicates
     within the window are not duplicates, a copy is
R2   FIFO crossing: every record checked byte for byte at line   workload, capture,
     rate and with detuned clocks (the Gray pointer itself is    clocks
     not visible at the ports)
R3   backlog on port 0 alone drains at three cycles a frame      workload
R4   copies of 48 frames spread over idle time with a 1.024 us   duplicates
     window, so the clearing runs between them
R5   9,000 and 8,600-byte frames and back-to-back 1,518-byte     long_frames, clocks
     frames against 64-byte line rate; a stopped receive clock
R6   back-to-back 2,000-byte frames at snap 1,920 on all ports   long_frames
R7   each reset alone in mid-traffic at its minimum length,      reset_receive,
     swept over the cycles of a frame's end and commit           reset_core
R8   access in the first cycle after each reset; an access to a  registers,
     port with a stopped clock, then to another port             reset_receive
R9   ``ts_clk`` stopped in mid-traffic                           clocks
R10  a copy held 5 us behind AXI back-pressure with a 2.048 us   duplicates
     window is still flagged
==== =========================================================== =====================

R11 to R14 concern hold timing, insertion delay and scan timing, which no
simulation of the RTL can show.

Where requests meet
-------------------

The interface specification gives the outcome wherever two requests meet
(section Where requests meet). The runs below show each outcome, or the case is
not shown for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - shown by
   * - ``CTRL.ENABLE``, ``CTRL.FILTER`` or ``SNAP`` written during a frame
     - long_frames, for ``FILTER`` (set and cleared) and ``SNAP`` (raised and
       lowered) on port 0. ``ENABLE`` is changed only between frames.
   * - a register write changes a rule while a frame is matched
     - not shown. The bench changes rules only while a port is quiet.
   * - a frame's first beat within 8 cycles after ``rxN_rst_n`` rises
     - reset_receive, one-beat error frames on port 0 at 0 to 10 cycles and the
       sweep on port 1 at 0 to 12 cycles
   * - ``rxN_rst_n`` falls as a frame ends
     - reset_receive, the sweep over 30 cycles. The model accepts either outcome
       for a frame that ends within 32 cycles of the reset.
   * - ``rxN_clk`` stops shortly after a frame ends
     - clocks, port 0 stopped 16 cycles after a frame's end in each of 16 phases
   * - a receive reset in the cycle that a port counter counts
     - not at the cycle. reset_receive reads every counter after its resets.
   * - two ports hold frames with equal timestamps
     - capture (frames that start in the same cycle on two ports), duplicates
       (every port on one clock phase)
   * - a frame arrives older than the last released one
     - clocks, reset_receive and reset_core, where the model accepts the late flag
   * - a heartbeat in the cycle that ``IDLE_TIMEOUT`` runs out
     - not shown. The cycle cannot be seen at the ports.
   * - a marker and an idle advance of one port in the same cycle
     - not at the cycle. clocks and the reset runs check the order of every
       record around idle advances.
   * - ``IDLE_TIMEOUT`` written while a port is idle
     - long_frames (586 cycles with back-to-back 1,518-byte frames), clocks (586
       cycles with half of the clocks stopped)
   * - two frames back to back with the same table index
     - duplicates
   * - a frame and the table clearing read the same index
     - duplicates, copies spread over idle time with a 1.024 us window
   * - ``DUP_WINDOW`` raised while the table is being cleared
     - duplicates, a copy 10 us after its original with the window raised from 1
       to 100
   * - ``DUP_WINDOW`` or ``CTRL.DUP_DROP`` written while frames are checked
     - not shown. The bench changes both between phases.
   * - a frame checked while the table is swept after a core reset
     - reset_core, a frame and a copy during the sweep and another copy after it,
       none of them flagged
   * - AXI back-pressure when a frame is due for release
     - duplicates (a copy held 5 us behind back-pressure), workload (the backlog)
   * - a frame released as ``FLUSH_TIMEOUT`` runs out
     - not at the cycle. Every run checks that each pad record ends at a block
       boundary.
   * - ``FLUSH_TIMEOUT`` written while a part block waits
     - ring, the timeout lowered from 60,000 to 2,000 cycles after 2.5 us
   * - ``RING_READ`` written while a block is being started
     - ring (``RING_READ`` held, four blocks), and every run through software's
       writes every 100 ns
   * - ``CTRL.RUN`` cleared while a block is written
     - ring, ``RUN`` cleared in mid-traffic
   * - a read of a counter, ``STATUS`` or ``RING_WRITE`` as it changes
     - not at the cycle. Counters are read as ranges once traffic has settled.
   * - a write of 1 to ``STATUS.TIME_STOPPED_SEEN`` while time is stopped
     - registers
   * - an access to a stale target as its late acknowledge arrives
     - not at the cycle. registers shows the stale ``reg_err`` and the late
       acknowledge apart.

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic at each level, from a fixed seed, and a mutant is caught when a
run fails or hangs. At the partition level the same runs judge the mutants
through the top, and the cases written for partition mutants use port 0.

Each survivor that a legal stimulus can tell apart at the ports was answered by
a case. The merge's idle advance of a stopped port needs the clocks of half the
ports stopped while the other half sends (clocks). The table clearing needs an
entry removed under a short window before the window is raised (duplicates). The
partition needed a one-beat error frame just after a receive reset
(reset_receive), ``CTRL.FILTER`` written during a frame (long_frames), a clock
stop 16 cycles after a frame's end in each phase of the idle marker timer
(clocks), and a start of frame inside a frame whose cut words look like record
descriptors (framing). The top draws its mutants per instance, so that case is
sent on every port. It also catches mutant 104 in port 2's FIFO writer, which the
framing run had caught only by chance before.

.. table:: Mutants caught (sign-off mutants check)

   ========= ============== ==================== ====================
   level     draw           before these cases   with them
   ========= ============== ==================== ====================
   top       all            26 of 30             26 of 30
   top       control        16 of 20             18 of 20
   partition all            27 of 30             30 of 30
   partition control        18 of 20             19 of 20
   ========= ============== ==================== ====================

The figures come from ``signoff run signoff/cagg.toml --only
lock,design,bench,mutants`` and the same for ``signoff/cagg_port.toml``, on the
RTL of commit fd64bf2, with the bench before and after these cases. On the
RTL and bench of commit 8ba43be the top catches 26 of 30 and 19 of 20, with the
survivors listed below.

The survivors that remain cannot be caught by a test at the ports, for these
reasons.

.. list-table:: Survivors that no test can catch
   :header-rows: 1
   :widths: 10 45 45

   * - level
     - mutant, as the sign-off names it
     - why no test catches it
   * - top
     - survivor 8: rtl/port_input.sv:126: the value after
       'if (length_sum >= 15'(LENGTH_LIMIT)) begin' stuck at 1 in
       'if (length_sum >= 15'(LENGTH_LIMIT)) begin', in the logic of
       u_port7.u_input.take
     - Equivalent. The extra beat is the one that aborts the frame at 16,384
       bytes. The capture turns the abort into a drop in the same cycle, and the
       signature and the rules only use beats of the first 64 bytes, while this
       beat's index is 2,046.
   * - top
     - survivor 14: rtl/cagg_regs.sv:117: 'state_q == STATE_WAIT &&
       target_q == 4'(target)' stuck at 1 in 'state_q == STATE_WAIT &&
       target_q == 4'(target) && timer_q == 8'd255', in the logic of
       u_regs.stale_q
     - With the access timer left at 255 by an earlier timeout, any target that
       owes an acknowledge is marked stale, not only the one that timed out.
       Every other target that owes one is already stale, except for a cycle or
       two after its reset ends while its acknowledge toggle settles. An access
       there may end with ``reg_err`` (interface specification, section Register
       port), and that is all the mutant changes.
   * - top
     - survivor 20: rtl/cagg_port.sv:152: u_port3.port_alive inverted
     - The merge detects heartbeats as changes of ``port_alive``, so an inverted
       level only adds one heartbeat in the first cycle after a core reset, when
       the quiet count is 0 already. With port 3's clock stopped, its idle
       timeout and ``PORT_ALIVE`` bit fall one core cycle later, which the
       register crossing cannot resolve.
   * - top
     - survivor 23: rtl/cagg_ram2048x39.sv:11: u_axi.g_wdata[0].u_gate.clk
       inverted at pin clk of u_dedup.u_table.u_macro
     - The duplicate table SRAM then captures on the falling edge. Its inputs
       come from flip-flops and its read data are taken a whole cycle later, so a
       zero-delay simulation gives the same table. Only static timing sees the
       half-cycle paths.
   * - top
     - survivor 92: rtl/cagg_merge.sv:53: 'less[2*k+1] | (equal[2*k+1] &
       less[2*k])' stuck at 1, in the logic of
       u_merge.g_port[6].behind_upper_less_q
     - The compare can only read "behind" too often, which sets the watermark of
       an idle port or a port in reset to the guard time while the watermark is
       still above it, by about the 16-tick guard at most. A watermark that is
       too low delays the other ports' releases by up to 64 ns and changes no
       record, order or flag. The specification gives no release latency.
   * - partition
     - survivor 93: rtl/port_fifo_write.sv:143: u_fifo_write.marker_room stuck
       at 0
     - No start marker is written, so the port's watermark stays at its last idle
       marker, at most 16 ``rx_clk`` cycles older than the frame, until the
       record arrives, and each record takes one FIFO word less. Watermarks only
       hold releases back, so the other ports' frames wait a little longer, with
       no change of record, order, flag or count in the runs. The specification
       gives neither a release latency nor the FIFO size.

Not covered
-----------

- Metastability and the cycle-level behaviour of the synchronizers are not
  modelled. The bench sees zero-delay RTL or netlist simulation only.
- The clock edge on which the duplicate table SRAM captures. Its inputs come from
  flip-flops and its read data are taken a cycle later, so in a zero-delay
  simulation a macro clocked on the falling edge gives the same results.
- The exact core cycle in which ``STATUS.PORT_ALIVE`` falls. The register port
  crossing blurs a read by several core cycles, so a shift of one cycle is not
  seen.
- Scan shift is not exercised. ``scan_en`` stays 0 and ``scan_in`` is random.
- A stopped ``core_clk`` or ``cfg_clk`` (the specification requires both).
- Changing ``RING_BASE`` or ``RING_BLOCKS`` while ``RUN`` is 1 (not supported), and
  a ring larger than 256 blocks.
- The ageing of table entries across a quiet period of 134 ms, which would take
  too long to simulate.
- The exact lengths of the abort gap delay (about 164 ns) and of the time to a
  pad record are not measured, only that traffic continues and that the part block
  comes after ``FLUSH_TIMEOUT`` and within a few microseconds.
- Which of the frames in flight a register change applies to, where the
  specification leaves it free. The bench changes rules only when a port is quiet.
