Lemvig-CAGG interface specification
===================================

Lemvig-CAGG takes the frames of eight 25GbE receive ports, stamps each one with
the time of its first byte, filters and truncates it, and writes every captured
frame to a ring of 2 KB blocks in host memory, in timestamp order across all
ports. This document gives what is seen at the block's ports and registers. It
is complete enough to verify the block from, and the testbench and the
reference model are written from it. The floorplan, clocking and the sizes
behind these numbers are derived in the Lemvig-CAGG implementation plan.

Byte order is little-endian everywhere. The first byte of a frame on the wire
is byte 0. A length in bytes always counts the frame check sequence (FCS).
Time is counted in ticks of the time base (4 ns).

Ports
-----

Receive ports, one set for each port N = 0 to 7. Every signal is sampled on the
rising edge of ``rxN_clk``.

============== ===== ====================================================
port           dir   function
============== ===== ====================================================
rxN_clk        in    receive clock, 390.625 MHz
rxN_rst_n      in    receive reset, active low, asynchronous assertion
rxN_data[63:0] in    8 bytes of a beat, byte 0 in bits 7:0
rxN_keep[7:0]  in    byte enables of the last beat of a frame
rxN_valid      in    the beat is valid
rxN_sop        in    first beat of a frame
rxN_eop        in    last beat of a frame
rxN_err        in    the MAC found the frame bad (read on the last beat)
============== ===== ====================================================

Core, AXI4 write master, register port, time and scan ports:

===================== ===== ======== =============================================
port                  dir   clock    function
===================== ===== ======== =============================================
core_clk              in             1.171875 GHz core clock
core_rst_n            in             core reset, active low
axi_awaddr[63:0]      out   core_clk write address of a block
axi_awlen[7:0]        out   core_clk always 63 (64 beats)
axi_awsize[2:0]       out   core_clk always 5 (32 bytes)
axi_awburst[1:0]      out   core_clk always 1 (INCR)
axi_awcache[3:0]      out   core_clk always 4'b0011
axi_awprot[2:0]       out   core_clk always 3'b000
axi_awvalid           out   core_clk
axi_awready           in    core_clk
axi_wdata[255:0]      out   core_clk byte k of a beat in bits 8k+7:8k
axi_wstrb[31:0]       out   core_clk always all ones
axi_wlast             out   core_clk last beat of a burst
axi_wvalid            out   core_clk
axi_wready            in    core_clk
axi_bresp[1:0]        in    core_clk 0 is OKAY; anything else is counted as an error
axi_bvalid            in    core_clk
axi_bready            out   core_clk high whenever the core is out of reset
cfg_clk               in             100 MHz register clock
cfg_rst_n             in             register port reset, active low
reg_req               in    cfg_clk  access request, held until reg_ack
reg_write             in    cfg_clk  1 for a write, held with reg_req
reg_addr[15:0]        in    cfg_clk  byte address, held with reg_req
reg_wdata[31:0]       in    cfg_clk  write data, held with reg_req
reg_ack               out   cfg_clk  one-cycle end of an access
reg_err               out   cfg_clk  valid with reg_ack: the access failed
reg_rdata[31:0]       out   cfg_clk  valid with reg_ack: read data, 0 after a write or an error
ts_clk                in             250 MHz time clock
time_gray[63:0]       in    ts_clk   Gray-coded time count, one step per ts_clk cycle
scan_en               in             scan shift enable, 0 in functional operation
scan_in[47:0]         in             scan chain inputs
scan_out[47:0]        out            scan chain outputs
===================== ===== ======== =============================================

Scan chains 0 to 31 run through the port partitions (port N carries chains 4N to
4N+3) and chains 32 to 47 through the top. In functional operation ``scan_en``
is 0, ``scan_in`` is ignored and ``scan_out`` carries no information.

Clocks
------

The clocks are asynchronous to each other. ``rxN_clk`` may stop at any time,
for example while the link is down, and ``ts_clk`` may stop as well. The block
never hangs on a stopped clock, as described under Ordering and Register port.
``core_clk`` and ``cfg_clk`` must run whenever the block is used.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. The time base register has no reset. A reset must stay low for at least
the length below, which covers the synchronizers and pipelines that it clears
in every clock that it reaches.

=============== ========== ==================================================================
reset           min. low   what it does alone
=============== ========== ==================================================================
rxN_rst_n       50 ns      Clears port N's receive, rule and CRC state, its registers (to the
                           reset values below) and its counters. The frame being received is
                           dropped. Records already committed to the port FIFO are kept and
                           delivered. While the port is in reset the merge treats it as idle
                           (see Ordering), and register accesses to it end with ``reg_err``.
core_rst_n      50 ns      Clears every ``core_clk`` register: the queues, the merge, the
                           duplicate check, the block packer, the AXI master, the top registers
                           and counters, and both pointers of every port FIFO, so every frame
                           not yet written to host memory is lost. A frame not yet committed to
                           its port FIFO when the reset falls, or received during it, is lost and
                           counted in ``FRAMES`` (and ``ERRORS``) only. The duplicate table is
                           swept clear after the release (2,048 core cycles). Port registers and
                           counters are kept. ``core_rst_n`` must be asserted together with the
                           AXI reset of the bridge, because a burst in flight is abandoned.
cfg_rst_n       80 ns      Clears the register port. An access in progress is abandoned without
                           ``reg_ack``, and may or may not have taken effect. Core and port
                           registers keep their values.
=============== ========== ==================================================================

No port accepts a transfer while the logic behind it is in reset:

- A receive port ignores every beat while it is in reset and for up to 8
  ``rxN_clk`` cycles after ``rxN_rst_n`` rises. A frame whose first beat arrives
  later is received normally. The frame in progress when the reset ends is
  ignored up to its end.
- The AXI master drives ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``
  low from the fifth core cycle after ``core_rst_n`` falls until the reset has
  ended, because the reset reaches its registers through the synchronizer.
- The register port keeps ``reg_ack`` low while it is in reset. An access whose
  ``reg_req`` is high in the first cycle after ``cfg_rst_n`` rises is taken
  once the port's own reset has cleared (within 4 cycles) and completes
  normally.

After ``core_rst_n`` rises, a port whose receive clock is stopped stays in reset
as seen by the core (its FIFO is held empty) until its clock has run for at
least 5 cycles, and leaves it within 8 cycles of its clock, plus the crossing
into ``core_clk``. The same holds at power-up, so stale FIFO contents are never
delivered.
A port is reported in reset (``STATUS.PORT_IN_RESET``) while its receive reset
is low, while that reset is still being released, and while its FIFO clear
after a core reset is not confirmed.

Time input
----------

``time_gray`` is a 64-bit Gray code of a count that steps by exactly one on
every ``ts_clk`` rising edge, so one tick is 4 ns. It is registered once in
``ts_clk`` inside the block and synchronized from there into every receive
clock and into ``core_clk``.

A frame's timestamp is the time count as seen in its receive port when its
first beat is taken. With ``T`` the count on ``time_gray`` when the first beat
is at the pins, the timestamp lies in ``T - 4`` to ``T``. The one exception is
a frame that starts within 8 ``rxN_clk`` cycles after that clock restarts from
a stop: the port's copy of the time count is still the one from before the
stop, so the frame may carry that older stamp and then comes out late.

If the core's copy of the time count does not change for 64 core cycles,
``STATUS.TIME_STOPPED`` is set and the merge orders frames by their timestamps
alone (see Ordering) until the count moves again.

Receive stream
--------------

A frame starts with a beat that has ``rxN_valid`` and ``rxN_sop`` high and ends
with a beat that has ``rxN_valid`` and ``rxN_eop`` high. Both may be high in the
same beat. Every beat before the last carries 8 bytes. On the last beat the
number of bytes is one plus the index of the highest set bit of
``rxN_keep``, which must be contiguous from bit 0. ``rxN_keep`` is ignored on
other beats. Cycles with ``rxN_valid`` low may come anywhere inside a frame.
``rxN_err`` is read only on the last beat.

The wire length is the number of bytes from the first to the last beat, FCS
included. The port handles these cases:

========================================= ==============================================================
case                                      outcome
========================================= ==============================================================
normal frame                              captured if enabled and not filtered out
``rxN_err`` high on the last beat         captured with the error flag, counted in ``ERRORS``
valid beat with no frame open             ignored, counted in ``ERRORS``
``rxN_sop`` while a frame is open         the open frame is aborted; the new frame starts
64 cycles in a row without a valid beat   the open frame is aborted
inside a frame
wire length reaching 16,384 bytes         the frame is aborted at that beat; later beats up to its
                                          end are ignored
frame that finds no room in the FIFO      dropped whole, counted in ``DROPPED``
frame that starts before the port has     dropped whole, counted in ``DROPPED``
written the FIFO words of the frames
before it (one word a cycle,
3 + 2 x ceil(captured length / 32) a
frame)
========================================= ==============================================================

Only frames under 48 bytes can come faster than the FIFO is written, and only
when they arrive more often than once every 10.5 receive cycles, the rate of
64-byte frames at line rate. For example, 1-byte frames every 4 cycles lose
some frames while the FIFO is empty.

An aborted frame is dropped whole and counted in ``ABORTED``, and also in
``DROPPED`` if it had already been dropped for room. It never delays the other
ports for longer than the gap that detects it (about 164 ns).

Capture
-------

Each frame that starts while the port is enabled (``CTRL.ENABLE``) is
processed as follows:

1. It is stamped at its first beat.
2. Each enabled rule ``i`` compares the 8-byte field at byte offset
   ``RULE_OFFSET`` (0 to 56) with ``RULE_VALUE`` under ``RULE_MASK``. The field
   is read in network order, so byte ``offset`` is bits 63:56 of the field and
   byte ``offset + 7`` is bits 7:0. The rule matches when
   ``(field & mask) == (value & mask)`` and the frame holds at least
   ``offset + 8`` bytes. Match bit ``i`` is 0 for a disabled rule.
3. If ``CTRL.FILTER`` is 1 and no enabled rule matches, the frame is not
   captured and is counted in ``FILTERED``.
4. The signature is the CRC-32 of IEEE 802.3 (reflected, polynomial
   0x04C11DB7, initial value and final XOR 0xFFFFFFFF, as zlib's ``crc32``) of
   bytes 0 to ``min(64, length - 4) - 1``. It never covers the FCS. A frame of
   4 bytes or fewer has the signature 0.
5. The captured length is ``min(length, SNAP)``. A captured frame is counted in
   ``CAPTURED`` and written to the port FIFO.

A port that is disabled does not capture frames but keeps sending idle markers,
so it never holds the other ports back.

Ordering
--------

Every port keeps a watermark, the timestamp of the last frame or marker that
the top took from it. A port sends a start marker with the frame's stamp at the
first beat of each frame, and an idle marker with the current time every 16
``rxN_clk`` cycles while no frame is open. It also toggles a heartbeat every
16 cycles.

The key of a port is the timestamp of its oldest queued frame, or its watermark
when it has none queued. The merge releases a frame only when its port holds
the smallest key, with the lower port number winning a tie. So frames leave in
non-decreasing timestamp order, and a frame leaves only once every other port
has shown that it holds nothing older.

The merge advances the watermark of a port to the core's time less a guard of
16 ticks (64 ns) while that port is in reset or has shown no heartbeat for
``IDLE_TIMEOUT`` core cycles. A frame that reaches the merge with a timestamp
below the last released one (for example the first frame after a port's clock
returns) is still released, with the late flag, and counted in ``LATE``.

While ``STATUS.TIME_STOPPED`` is set, the merge takes the smallest key among
the ports that hold a frame, ignoring the watermarks of empty ports. A frame
stamped with the frozen time can then leave after a higher port's frame with
the same stamp, because the lower port's frame may not have been queued yet.

When a port enters reset its watermark is advanced as for an idle port, so
records of that port still in its FIFO may come out afterwards with the late
flag.

A frame that stays open for up to about 2.56 us (8,000 bytes at line rate) on
one port is carried without loss while the other seven ports run 64-byte frames
at line rate. A frame that stays open longer, because it is longer or pauses
inside, holds every watermark at its stamp long enough to fill the other ports'
queues, and the frames that then find no FIFO room are counted in their ports'
``DROPPED``.

With line rate on every port and frames of several KB on several ports, the
backlogs that their stamps hold drain only at the read path's spare rate, and
some frames can be dropped and counted in ``DROPPED``.

Duplicate check
---------------

Every released frame is checked against a table of 2,048 entries, indexed by
signature bits 10:0. An entry holds a valid bit, signature bits 31:11 and
timestamp bits 24:8 (units of 1.024 us). A frame is a duplicate when its entry
is valid, the tag matches and its timestamp bits 24:8 less the entry's, modulo
2^17, is less than ``DUP_WINDOW``. A frame that is not a duplicate writes its
tag and time into the entry. A duplicate leaves the entry as it is, so a run of
copies ages from the first. ``DUP_WINDOW`` of 0 turns the check off. Frames
still write their entries then, and the clearing removes each entry that it
visits.

Back-to-back frames that share an index are checked exactly as if each had
finished before the next began. Between frames, entries older than the window
are cleared. Their age is measured against the age frontier, which is the
smaller of the merge's smallest key and the timestamp of the oldest frame
released but not yet checked: an entry is cleared when the frontier's bits
24:8 less the entry's time, modulo 2^17, lie from ``DUP_WINDOW`` up to 2^16 - 1.
A larger difference means that the entry is newer than the frontier (a late
frame pulled the frontier back), and the entry is kept. The frontier follows the time base while the
ports are idle, so an entry never survives a quiet period to alias a frame
134 ms later.

A duplicate is counted in ``DUPLICATES``. It is dropped if ``CTRL.DUP_DROP`` is
1, else written with the duplicate flag.

Host memory
-----------

Captured frames are written as records into a ring of ``RING_BLOCKS`` blocks of
2,048 bytes at ``RING_BASE``. A record is a 16-byte header followed by the
captured bytes, padded with zeros to a multiple of 16 bytes. Records follow one
another with no gap and run on from the end of one block into the next ring
block, so a record may span two blocks, and from the last block of the ring into
its first. The first record after a core reset starts at the start of ring
block 0.

Record header:

========= ======================================================
bits      field
========= ======================================================
63:0      timestamp (ticks)
77:64     wire length in bytes
88:78     captured length in bytes (bytes that follow the header)
91:89     port
103:92    rule matches, bit ``92 + i`` for rule ``i``
104       late
105       duplicate
106       error (``rxN_err`` or a framing error)
107       truncated (captured length below wire length)
119:108   0
127:120   record type: 1 for a frame, 2 for a pad record
========= ======================================================

In a pad record every field other than the captured length and the record
type is 0, and so is its body.

The next record starts ``16 + 16 * ceil(captured length / 16)`` bytes after the
header, for both types. If no record is added to a partly filled block for
``FLUSH_TIMEOUT`` core cycles, and no record is in progress, the rest of the
block is filled with one pad record and the block is written. A pad record
always ends at a block boundary.

Each block is written as one AXI4 burst of 64 beats of 32 bytes at
``RING_BASE + 2048 * index``, so it never crosses a 4 KB boundary. At most two
bursts are outstanding. Write data may be given before, with or after its
address. The block at ``index`` is written only when ``index + 1`` (modulo
``RING_BLOCKS``) is not ``RING_READ``, so the ring holds at most
``RING_BLOCKS - 1`` blocks that software has not read. ``RING_WRITE`` advances
past a block when its write response arrives. A response other than OKAY is
counted in ``AXI_ERRORS`` and the block still counts as written. Blocks are only
written while ``CTRL.RUN`` is 1 and ``RING_BLOCKS`` is at least 2. While they
cannot be written, frames wait in the queues and, once those are full, in the
port FIFOs, and then are dropped and counted in the ports.

Register port
-------------

An access starts when ``reg_req`` is high while the port is idle. The
requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until
``reg_ack``, which is high for one cycle with ``reg_err`` and ``reg_rdata``. The
port ignores ``reg_req`` in the cycle after ``reg_ack``, so a new access starts
when ``reg_req`` is high in any later cycle. Accesses complete in order, one at
a time. ``reg_addr[1:0]`` is ignored.

Top registers lie in ``core_clk`` and port registers in their ``rxN_clk``. An
access crosses to that clock with a toggle handshake and its address and data
held for each target. Outcomes:

================================================= =============================================
case                                              outcome
================================================= =============================================
target out of reset and its clock running         completes, typically within 12 ``cfg_clk``
                                                  cycles
target in reset (core reset, or the port in       waits up to 6 ``cfg_clk`` cycles and is
reset as defined under Resets) when the access    carried out if the reset has ended
starts                                            meanwhile; otherwise ``reg_err`` with no
                                                  effect
target enters reset before the access completes   ``reg_err`` with no effect
no acknowledge within 256 ``cfg_clk`` cycles      ``reg_err``; the port (or the core) is marked
(stopped clock)                                   stale. The access may still take effect when
                                                  the clock returns.
access to a stale target                          ``reg_err`` at once, with no effect. A target
                                                  stops being stale when the late acknowledge
                                                  arrives or the target is seen in reset.
address not listed below                          completes; reads 0, writes have no effect
================================================= =============================================

The register port sees a core reset 2 to 3 ``cfg_clk`` cycles after either
edge of ``core_rst_n``. It sees port N enter reset 2 to 3 ``core_clk`` cycles
and then 2 to 3 ``cfg_clk`` cycles after ``rxN_rst_n`` falls (33 ns at most),
and leave it 4 to 5 ``rxN_clk`` cycles, 2 to 3 ``core_clk`` cycles and 2 to 3
``cfg_clk`` cycles after ``rxN_rst_n`` rises (46 ns at most).

An access in the first cycle after a target's reset ends either completes or
ends with ``reg_err``. With ``reg_err`` it had no effect, so the requester can
retry. The one exception is a port write that was already under way when a
core reset began: the port's registers are not reset by it, so the write may
have taken effect although the access ends with ``reg_err``.

Top registers (``core_clk``, byte addresses):

======= ============== ==== ============= ===================================================
address name           type reset         function
======= ============== ==== ============= ===================================================
0x0000  ID             RO   0x43414747    identifies the block
0x0004  CTRL           RW   0             bit 0 RUN: write blocks to host memory; bit 1
                                          DUP_DROP: drop duplicates instead of flagging them
0x0008  STATUS         mix  see function  bit 0 TIME_STOPPED (RO, live); bit 1
                                          TIME_STOPPED_SEEN (sticky, write 1 to clear);
                                          bits 23:16 PORT_ALIVE (RO, no ``IDLE_TIMEOUT``
                                          has passed without a heartbeat since
                                          the last one or the core reset); bits 31:24 PORT_IN_RESET (RO)
0x000C  IDLE_TIMEOUT   RW   1172          bits 11:0, core cycles (1 us); bits above the
                                          field are ignored, then the field is clamped
                                          to 586 to 2930 (0.5 to 2.5 us)
0x0010  DUP_WINDOW     RW   10            bits 15:0, units of 1.024 us; 0 turns the check off
0x0014  FLUSH_TIMEOUT  RW   1172          bits 15:0, core cycles before a part block is padded
0x0020  RING_BASE_LO   RW   0             bits 31:11 of the ring address; bits 10:0 read 0
0x0024  RING_BASE_HI   RW   0             bits 63:32 of the ring address
0x0028  RING_BLOCKS    RW   0             bits 19:0, ring size in blocks
0x002C  RING_WRITE     RO   0             bits 19:0, index of the next block to complete
0x0030  RING_READ      RW   0             bits 19:0, index of the next block software reads
0x0040  RELEASED       RO   0             frames released by the merge
0x0044  WRITTEN        RO   0             frame records written into blocks
0x0048  LATE           RO   0             frames released with the late flag
0x004C  DUPLICATES     RO   0             frames found to be duplicates
0x0050  BLOCKS         RO   0             blocks whose write response has arrived
0x0054  AXI_ERRORS     RO   0             write responses other than OKAY
======= ============== ==== ============= ===================================================

``RING_BASE``, ``RING_BLOCKS`` and ``RING_READ`` are set while ``CTRL.RUN`` is 0.
Changing ``RING_BASE`` or ``RING_BLOCKS`` while ``RUN`` is 1 is not supported.
Counters are 32 bits and wrap.

Port registers (``rxN_clk``) lie at ``0x1000 + 0x400 * N``. Offsets:

========================= ============= ==== ======== ===========================================
offset                    name          type reset    function
========================= ============= ==== ======== ===========================================
0x000                     CTRL          RW   1        bit 0 ENABLE; bit 1 FILTER: capture only
                                                      frames that match an enabled rule
0x004                     SNAP          RW   1920     bits 10:0, snap length in bytes; bits above
                                                      the field are ignored, then the field is
                                                      clamped to 64 to 1920
0x008                     RULE_ENABLE   RW   0        one bit for each rule
0x00C                     RULE_COUNT    RO   4        number of rules built
0x010                     FRAMES        RO   0        frames started while out of reset, also
                                                      while the port is disabled
0x014                     CAPTURED      RO   0        frames written to the FIFO
0x018                     FILTERED      RO   0        frames left out by the filter
0x01C                     DROPPED       RO   0        frames that found no FIFO room or came
                                                      faster than the FIFO is written
0x020                     ERRORS        RO   0        frames ending with ``rxN_err``, whatever
                                                      their outcome, and stray beats
0x024                     ABORTED       RO   0        frames aborted
0x100 + 0x20 * i          RULE_OFFSET   RW   0        bits 5:0, byte offset; bits above the field
                                                      are ignored, then the field is clamped to 56
0x104 + 0x20 * i          RULE_VALUE    RW   0        bits 31:0 of the value
0x108 + 0x20 * i          RULE_VALUE_HI RW   0        bits 63:32 of the value
0x10C + 0x20 * i          RULE_MASK     RW   0        bits 31:0 of the mask
0x110 + 0x20 * i          RULE_MASK_HI  RW   0        bits 63:32 of the mask
========================= ============= ==== ======== ===========================================

Port counters are cleared by the port's own reset only.

Where requests meet
-------------------

Two requests meet when they reach one register, table entry or resource in the
same cycle, or so close together that a clock crossing decides their order. The
outcomes are given below. Where the order is free, software must accept either
outcome.

==================================================================== ======================================================
case                                                                 outcome
==================================================================== ======================================================
``CTRL.ENABLE``, ``CTRL.FILTER`` or ``SNAP`` written during a frame  the frame is handled with the values that the port had
                                                                     at its first beat, and the write applies from the next
                                                                     frame
a register write changes a rule while a frame is matched             that frame sees the old or the new rule; the order is
                                                                     free
a frame's first beat within 8 cycles after ``rxN_rst_n`` rises       the frame is either ignored and counted nowhere, or
                                                                     received and counted like any other frame
``rxN_rst_n`` falls as a frame ends                                  the frame is written whole or dropped whole, and the
                                                                     order is free. A frame whose record was already
                                                                     committed is written.
``rxN_clk`` stops shortly after a frame ends                         a frame that ended 16 or more ``rxN_clk`` cycles
                                                                     before the stop is written while the clock stays
                                                                     stopped, unless it was waiting for FIFO room. One that
                                                                     ended later may wait for the clock to return and then
                                                                     carry the late flag.
a receive reset in the cycle that a port counter counts              the counter reads 0 after the reset, so the count is
                                                                     lost
a frame that the filter leaves out and that finds no FIFO room       counted in ``FILTERED`` or ``DROPPED``; the order is
                                                                     free
two ports hold frames with equal timestamps                          the lower port is released first
a frame arrives older than the last released one                     released next by key order, with the late flag
a heartbeat in the cycle that ``IDLE_TIMEOUT`` runs out              the port stays alive and its watermark is not advanced
a marker and an idle advance of one port in the same cycle           the marker sets the watermark, and the advance is
                                                                     applied afterwards only if the guard time is still
                                                                     above it
``IDLE_TIMEOUT`` written while a port is idle                        the new value applies within three core cycles, before
                                                                     the access ends with ``reg_ack``
two frames back to back with the same table index                    checked as if one after the other; the second sees the
                                                                     first's write
a frame and the table clearing read the same index                   the frame's result and write win; the clear is skipped
``DUP_WINDOW`` raised while the table is being cleared               an entry cleared under the old window stays cleared,
                                                                     and the entries not yet visited are judged by the new
                                                                     one. With no frames to check, the clearing visits
                                                                     every entry within 6,144 core cycles (5.2 us).
``DUP_WINDOW`` or ``CTRL.DUP_DROP`` written while frames are checked a frame checked around the write is judged by the old
                                                                     or the new value, and the order is free
a frame checked while the table is swept after a core reset          it is not a duplicate and leaves no entry
AXI back-pressure when a frame is due for release                    the frame waits in its queue and keeps its place in
                                                                     the order. Its duplicate check compares its own
                                                                     timestamp, so the wait does not age it.
a frame released as ``FLUSH_TIMEOUT`` runs out                       the two are never packed in one cycle. Either the
                                                                     record is packed first and the timeout starts again,
                                                                     or the pad record closes the block and the record
                                                                     starts the next one. The order is free.
``FLUSH_TIMEOUT`` written while a part block waits                   the new value applies to the time that the block has
                                                                     already waited
``RING_READ`` written while a block is being started                 the block waits or goes, by the old or the new value;
                                                                     the order is free, and the ring never overflows
``CTRL.RUN`` cleared while a block is written                        a burst whose address has been sent completes with all
                                                                     64 beats. No further address or data is sent until
                                                                     ``RUN`` is 1 again.
a read of a counter, ``STATUS`` or ``RING_WRITE`` as it changes      returns the value before or after the change, and the
                                                                     order is free
a write of 1 to ``STATUS.TIME_STOPPED_SEEN`` while time is stopped   the bit stays set
an access to a stale target as its late acknowledge arrives          ends with ``reg_err`` at once or is carried out, and
                                                                     the order is free
==================================================================== ======================================================

Throughput
----------

The merge can release one 64-byte frame every three core cycles (390.6 million
frames a second), above the 297.6 million of eight ports at line rate, so at
line rate with 64-byte frames no frame is dropped. Longer frames are bounded by
the 256-bit read path (one 32-byte word a core cycle, a 32-byte descriptor per
frame) and the AXI write rate of 37.5 GB/s. The AXI rate carries eight ports at
line rate for every frame length. The read path does too, except for frames of
65 to 69 bytes, which need 4 words each: eight ports at line rate then ask for
up to 0.4% more than the read path gives, and after about 0.5 ms of such
traffic on every port some frames are dropped and counted.
