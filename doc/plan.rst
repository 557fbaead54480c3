Lemvig-CAGG implementation plan
===============================

Lemvig-CAGG merges the frames of eight 25GbE receive ports into one stream in
timestamp order and writes it to a ring of 2 KB blocks in host memory over a
256-bit AXI4 write port. It is built in ASAP7 at 1.171875 GHz as two levels.
The port partition ``cagg_port`` is hardened once and placed eight times. It
stamps each frame from its own synchronized copy of the time base, matches it
against four masked rules, signs its first 64 bytes with CRC-32, truncates it
to the snap length and hands the record to ``core_clk`` through a FIFO of two
register-file macros. The top ``cagg`` queues each port's records in two SRAM
macros and releases the frame with the smallest timestamp once every other port
has shown that it holds nothing older. Each released frame is checked against a
table of recent signatures, given a 16-byte header and packed into a block,
which the AXI master writes out. What is seen at the ports and registers is
given in the Lemvig-CAGG interface specification. This plan gives the structure
behind it and derives its sizes and margins.

Levels and units
----------------

============ ============================ ========== ==================================== ===============
level        module                       instances  SRAM macros                          routing
============ ============================ ========== ==================================== ===============
partition    ``cagg_port``, placed as      22,000     2 x ``fakeregfile_128x64`` (FIFO)    M1 to M5
             ``u_port0`` to ``u_port7``
top          ``cagg``                      88,000     16 x ``fakeram_256x128`` (queues),   M1 to M7
                                                      1 x ``fakeram7_2048x39``
                                                      (duplicate table), 2 x
                                                      ``fakeram7_64x256`` (block buffers)
============ ============================ ========== ==================================== ===============

The partition's count is an estimate before synthesis. The top was first
planned at 17,000 instances; its first synthesis gave 88,082 cells, buffers and
ties aside, because the eight 256-bit queues (about 36,000 cells) and the merge
(about 19,000, its 28 pairwise 64-bit compares) are the function as specified.
The plan therefore gives the top 88,000, and the sign-off's size limit (176,000
planned cells) follows it. In all, 8 x 22,000 + 88,000 = 264,000 instances and
8 x 2 + 16 + 1 + 2 = 35 macros are placed. The
partition parameter ``RULES`` (range 4 to 12) moves the partition size most and
leaves throughput unchanged. With 8 rules the first placed partition held
28,338 instances, well above 22,000, so ``RULES`` is set to 4, the value that
comes nearest. The counts of each run are in the run records.

The partition units all run in ``rx_clk`` except the FIFO read side, which runs
in ``core_clk``.

===================== =====================================================================
unit                  job
===================== =====================================================================
``port_input``        takes the registered receive stream, checks framing, counts beats,
                      aborts frames
``port_time_sync``    synchronizes the Gray time count into ``rx_clk`` and converts it to
                      binary
``port_rules``        ``RULES`` masked 64-bit compares on a byte-aligned field in the first
                      64 bytes
``port_crc32``        CRC-32 signature of bytes 0 to min(64, length - 4) - 1, 8 bytes a cycle
``port_capture``      stamps, filters, truncates, builds records, start and idle markers and
                      the heartbeat
``port_fifo_write``   reserves, writes and commits FIFO words, sends the committed pointer
``port_fifo_read``    reads whole records into the queue stream, returns the read pointer
``port_regs``         rule, snap and enable registers and counters behind the register
                      handshake
``cagg_rf128x64``     wrapper of one ``fakeregfile_128x64``
===================== =====================================================================

The top units all run in ``core_clk`` except ``cagg_regs`` (``cfg_clk``), the
time base register (``ts_clk``) and the receive stages (``rxN_clk``).

======================== ==================================================================
unit                     job
======================== ==================================================================
``cagg_time_base``       registers ``time_gray``, synchronizes it into ``core_clk``, watches
                         for a stopped time base
``cagg_rx_stage`` (x8)   one register stage of the receive stream, placed under its partition
``cagg_queue`` (x8)      stores whole records in two ``cagg_ram256x128``, prefetches two
                         descriptors, serves the read bus
``cagg_merge``           watermarks, heartbeats, eight-way minimum, release
``cagg_dedup``           read, compare and write back of the duplicate table, scrubber
``cagg_packer``          headers, block buffers in two ``cagg_ram64x256``, flush and pad
``cagg_axi_write``       AXI4 write master, ring indices, write responses
``cagg_regs``            register port, handshakes to ``core_clk`` and to the partitions
``cagg_core_regs``       top registers and counters
======================== ==================================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``cagg_rf128x64``,
``cagg_ram256x128``, ``cagg_ram2048x39``, ``cagg_ram64x256``,
``cagg_clock_gate``, ``cagg_sync`` and ``cagg_reset_sync``. Every SRAM input is
driven straight from a flop, and every SRAM output is registered before further
logic, because the macros take 218 ps from clock to output.

Clocks and modes
----------------

All clocks are asynchronous to each other. There are two modes. In ``func`` the
clocks below run. In ``shift`` one 100 MHz clock, ``scan_clk``, is defined on
every clock port, because the tester drives all clock pins from one source, so
the chains see the real insertion of every tree.

====================== =============== ========== ============== =========================
clock                  partition port  period     setup / hold   tree at SS
                                                  uncertainty
====================== =============== ========== ============== =========================
``core_clk``           ``core_clk``    853.333 ps 25.6 / 10 ps   600 ps from the block pin,
                                                                 skew 100 ps
``rxN_clk`` (N = 0-7)  ``rx_clk``      2,560 ps   76.8 / 10 ps   350 ps from the partition
                                                                 pin, skew 80 ps
``ts_clk``             none            4,000 ps   120 / 10 ps    small tree, north strip
``cfg_clk``            none            10,000 ps  300 / 10 ps    small tree, north strip
``scan_clk`` (shift)   every clock     10,000 ps  300 / 10 ps    the functional trees
====================== =============== ========== ============== =========================

Setup uncertainty is 3% of each period (0.03 x 853.333 = 25.6 ps) and hold
uncertainty is 10 ps. Setup is checked at SS (0.63 V, 100 C), and hold at SS,
TT and FF, in both modes.

Resets
------

Each domain has one active-low reset, asserted asynchronously and released
through a ``cagg_reset_sync``. Every other register takes the synchronized
reset synchronously, so every flop except the synchronizers can become a scan
flop. The time base register has no reset.

================ ======================================================= ===========
reset            synchronized into                                       min. low
================ ======================================================= ===========
``rxN_rst_n``    ``rx_clk`` of port N. Its ``done`` output reaches        50 ns
                 ``core_clk`` as ``port_in_reset`` and from there
                 ``cfg_clk``.
``core_rst_n``   ``core_clk`` (top and every FIFO read side), every       50 ns
                 ``rx_clk`` (the write side's committed pointer), and
                 ``cfg_clk`` (core in reset)
``cfg_rst_n``    ``cfg_clk``                                             80 ns
================ ======================================================= ===========

What each reset does alone is given in the Lemvig-CAGG interface specification,
section Resets.

In ``cagg_reset_sync`` the input clears two synchronizer flops asynchronously,
and their output passes through two plain flops before it reaches any register.
The plain flops matter because the asynchronously cleared synchronizer output
changes at an arbitrary moment, so for the first plain flop it is an
asynchronous input. Two plain flops form a full synchronizer for the assertion
edge, and every register sees assertion as well as release on a clock edge. To
see why this matters, take the FIFO commit. The committed pointer survives a
receive reset, and a commit updates the held pointer and its request toggle in
one cycle. A reset that cleared part of that logic in the middle of the cycle
could leave a pointer that matches neither the old nor the new commit. With a
synchronous assertion a commit either completes in the cycle before the reset
edge or does not start.

A core reset must clear both committed pointers of every FIFO, and the write
side's pointer lives in ``rx_clk``, which may be stopped. ``core_rst_n``
therefore has its own ``cagg_reset_sync`` in each receive clock. Its ``done``
flag falls at once with ``core_rst_n``, asynchronously, and rises only after the
synchronized reset has been low at an ``rx_clk`` edge and released. Until
``done``, synchronized into ``core_clk``, is high again, the port holds
``port_in_reset`` and its read side stays empty. If the receive clock is
stopped, the port stays in reset as seen by the core until its clock has run
for five edges (two synchronizer stages, two plain stages and the flag) and the
flag has crossed into ``core_clk``, within the 8 cycles given in the Lemvig-CAGG
interface specification, section Resets. So stale words are never read.

The minimum lengths count every stage that the reset must pass while it is low,
in series. This is conservative, because a synchronizer also stretches a short
pulse.

============== ============================================================ ========= =======
reset          stages                                                       sum       minimum
============== ============================================================ ========= =======
``rxN_rst_n``  2 synchronizer + 2 plain + 1 register in ``rx_clk``          45.4 ns   50 ns
               (5 x 2.56 = 12.8 ns), status into ``core_clk`` (3 cycles,
               2.6 ns), status into ``cfg_clk`` (3 cycles, 30 ns)
``core_rst_n`` the same chain through each ``rx_clk`` (12.8 ns), the FIFO   45.4 ns   50 ns
               clear confirmation back into ``core_clk`` (2.6 ns), and
               ``port_in_reset`` into ``cfg_clk`` (30 ns). Its own 5 core
               cycles (4.3 ns) lie inside.
``cfg_rst_n``  2 + 2 + 1 in ``cfg_clk`` (50 ns), and an acknowledge         80 ns     80 ns
               already launched by a target, which must pass its 2-flop
               synchronizer and one cycle (30 ns) before the toggles are
               loaded at release
============== ============================================================ ========= =======

In the register handshake each side loads its toggle from the other side's
synchronized toggle when its reset ends, so a reset neither creates nor replays
an access.

Scan
----

There are 48 chains. Chains 0 to 31 run through the partitions, four in each
(port N carries chains 4N to 4N + 3), and chains 32 to 47 run through the top.
Every chain stays under 1,500 flops, which bounds a pattern load to 15 us at
100 MHz and allows up to 6,000 scan flops in a partition and 24,000 at the top.
The top's first synthesis gave about 19,500 flops, so it takes 16 chains of
about 1,250.
Chains are stitched by location inside one clock tree where possible. Where a
chain passes from one tree to another (for example from the ``core_clk`` read
side to ``rx_clk`` inside a partition), a lock-up latch gives the next flop
half a shift period of hold. The synchronizer and reset synchronizer flops stay
out of the chains. Scan ports stand in the RTL with ``scan_out`` tied to 0, and
the chains are inserted after synthesis.

Data formats
------------

A port FIFO word is 128 bits with byte 0 in bits 7:0. Bits 127:120 tell the
word type at the start of a record or marker.

====================== ============ ===========================================================
word                   bits 127:120 contents
====================== ============ ===========================================================
start marker           0x01         63:0 the frame's timestamp, other bits 0
idle marker            0x02         63:0 the current time, other bits 0
descriptor word 0      0x03         63:0 timestamp, 77:64 wire length, 88:78 captured length,
                                    91:89 zero (the port is added at the top), 103:92 rule
                                    matches, 106 error, 107 truncated, other bits 0
descriptor word 1      0            31:0 signature, other bits 0
data word              data         16 captured bytes, zero after the captured length
====================== ============ ===========================================================

A record is descriptor word 0, descriptor word 1 and the captured bytes, padded
with zeros to a multiple of 32 bytes, so it always has an even number of data
words. The start marker goes in at the first beat of a frame. An idle marker
goes in every 16 ``rx_clk`` cycles while no frame is open.

A queue word is 256 bits. The queue drops markers after reporting their time to
the merge and stores the record as the descriptor word ``{word 1, word 0}``
followed by pairs of data words, the earlier one in bits 127:0. The host record
header is descriptor word 0 with the port, late and duplicate bits filled in and
the type set to 1, as given in the Lemvig-CAGG interface specification, section
Host memory. Records there are padded to 16 bytes, not 32.

================================ ============================= ============ ========================
frame                            FIFO words (start marker      queue words  host bytes (16-byte
                                 not counted)                               units)
================================ ============================= ============ ========================
64 bytes                         2 + 64 / 16 = 6               1 + 2 = 3    16 + 64 = 80 (5)
65 bytes                         2 + 96 / 16 = 8               1 + 3 = 4    16 + 80 = 96 (6)
1,518 bytes                      2 + 1,536 / 16 = 98           1 + 48 = 49  16 + 1,520 = 1,536 (96)
1,920 bytes or more, snap 1,920  2 + 1,920 / 16 = 122          1 + 60 = 61  16 + 1,920 = 1,936 (121)
================================ ============================= ============ ========================

Port FIFO
---------

The FIFO is two ``fakeregfile_128x64`` side by side (bits 63:0 and 127:64), so
128 words of 128 bits, 2 KB. It is written in ``rx_clk`` and read in
``core_clk``. The receive stream gives 8 bytes a beat, so a data word is
complete every two beats. At the first beat of a frame the write side writes
the start marker, commits it at once and reserves two words for the descriptor.
Data words follow. After the last beat the descriptor goes into its reserved
words and the record is committed. A frame that runs out of room is dropped
whole, its reservation returns to the committed pointer, and it is counted. The
read side sees a record only once it is committed, and takes it only whole.

The committed pointer crosses into ``core_clk`` as a held binary value with a
toggle handshake. The write side loads the held value and flips a request
toggle, the read side synchronizes the toggle, loads the value and flips an
acknowledge toggle, and the write side synchronizes that back. The held value
changes only while no handshake is in flight, and each new handshake carries
the newest commit point. We do not use a Gray pointer stepped one word per
cycle up to the commit point, because the record would then become visible too
slowly. A 1,518-byte frame is a record of 98 words, visible 98 ``rx_clk``
cycles after its end. The next frame starts 2.5 beats later and takes its start
marker, two descriptor words and a data word every two beats, so it fills the
128 - 98 = 30 free words in about 2.5 + 27 x 2 = 57 cycles. Every second frame
of back-to-back 1,518-byte frames would be lost, and at 1,920 bytes only 6 words
are spare.

The handshake round trip is at most 4 ``core_clk`` cycles for the request (two
synchronizer stages, one cycle of phase and the load) plus 4 ``rx_clk`` cycles
for the acknowledge, 3.4 + 10.2 = 13.7 ns, under 6 ``rx_clk`` cycles. A commit
with no handshake in flight is visible in ``core_clk`` 3.4 ns later. The read
pointer moves at most one word per ``core_clk`` cycle, so its Gray code changes
one bit at a time and crosses back through a plain two-flop synchronizer.

The spare words must cover the time from the end of one record until the write
side sees the first word of it freed. For the largest record the steps are:

=========== ==========================================================================
worst case  step
=========== ==========================================================================
5.1 ns      descriptor written and record committed (2 ``rx_clk`` cycles)
3.4 ns      committed pointer visible in ``core_clk`` (no handshake is in flight,
            because the previous commit was the frame's own start marker)
1.7 ns      first word read and read pointer updated (2 ``core_clk`` cycles)
10.2 ns     read pointer through the synchronizer into ``rx_clk`` and used (4 cycles)
20.4 ns     total, 8 ``rx_clk`` cycles
=========== ==========================================================================

The next frame needs its 7th word (start marker, two descriptor words and its
4th data word) 2.5 + 8 = 10.5 cycles after the end, so 6 spare words are enough.
After that the read side frees three words per ``rx_clk`` cycle against half a
word written. At 1,952 bytes, the next multiple of 32, the record is 124
words, and the next frame needs its 5th word after 2.5 + 4 = 6.5 cycles, before
the first is freed. So the largest snap length is 1,920 bytes (122 of 128
words).

A frame is aborted after 64 ``rx_clk`` cycles without a valid beat (164 ns) or
when its wire length reaches 16,384 bytes (2,048 beats, 5.24 us). While a frame
is open the port sends no idle marker and its heartbeat keeps running, so its
start marker holds its watermark, and with it every other port, at the frame's
stamp. A frame that never ends would stop all eight ports. The limit of 16,384
bytes is the first
length that the 14-bit wire length field cannot hold, and it passes every jumbo
frame.

Queues and watermarks
---------------------

Each queue is two ``fakeram_256x128`` at one address, 256 words of 256 bits,
8 KB. It holds 85 records of 64-byte frames (255 words) or four of the largest
(244 words). It prefetches two descriptors ahead of its head and sends their
keys to the merge.

A 64-byte frame at line rate arrives every (64 + 20) x 8 / 25 Gb/s = 26.88 ns.
It takes 96 bytes in the queue (3 x 32) and 96 bytes in the FIFO (6 x 16), so a
port holds 8,192 / 96 = 85 plus 2,048 / 96 = 21 frames, 106 x 26.88 ns =
2.85 us of line-rate traffic. A FIFO that is stalled behind a full queue also
keeps each waiting frame's start marker, which lowers its share to 128 / 7 = 18
frames and the total to 103 x 26.88 ns = 2.77 us.

The merge advances the watermark of a port that is in reset or has shown no
heartbeat edge for ``IDLE_TIMEOUT`` core cycles to its copy of the time base
less a guard. The timeout is 1 us at reset (1 us x 1.171875 GHz = 1,172
cycles), and a write is clamped to 586 to 2,930 cycles (0.5 to 2.5 us). The
bottom is twelve heartbeat periods (16 x 2.56 = 41 ns), so a running port never
times out. The top must stay below the 2.85 us that the other ports can hold.
When a receive clock stops, the others wait from that port's last watermark (at
most one idle-marker period, 41 ns, before the stop) until the timeout has run
from its last heartbeat edge, and then for the guard. That is 0.041 + 2.5 +
0.064 = 2.61 us at most, inside both 2.85 us and the stricter 2.77 us.

The guard is 16 ticks (64 ns). It must exceed the time from a frame's stamp in
its port to its marker being seen by the merge, measured against the merge's
time copy, so that an advanced watermark never passes a frame that is already
on its way.

=========== ==========================================================================
worst case  component
=========== ==========================================================================
14.3 ns     age of the stamp, from the time base register (1 tick), synchronizer into
            ``rx_clk`` (2 to 3 cycles) and Gray to binary (1 cycle), 4 + 7.7 + 2.6
7.7 ns      capture pipeline from the first beat to the marker written (3 ``rx_clk``)
17.1 ns     commit handshake, one in flight (13.7 ns) and then the crossing (3.4 ns)
5.1 ns      core-side read, queue decode and merge register (6 ``core_clk``)
44.2 ns     total
=========== ==========================================================================

This leaves about 20 ns (5 ticks) of the guard. The merge's own time copy also
lags true time, which only adds margin. The guard also covers a receive clock
that returns. The first heartbeat edge reaches the merge within 16 ``rx_clk``
cycles and 4 ``core_clk`` cycles (44.4 ns), and with the stamp's 14.3 ns of age
that is 58.7 ns. So a frame that starts as the clock returns finds its watermark
still below its stamp.

While one port receives a frame, its start marker holds every watermark at
the frame's stamp until the record reaches the merge. The other seven ports
keep arriving at line rate, so each must hold the 64-byte traffic of the time
that the frame stays open, plus the record's own latency. With 2.85 us of room
and about 64 ns of latency (the guard), the frame may stay open for 2,785 ns,
or (2,849 - 64) ns x 3.125 bytes/ns = 8,700 bytes at line rate (25 Gb/s is
3.125 bytes a ns). A strict count lowers this. The stalled FIFOs hold only
2.77 us, and the long record's latency is about 130 ns (the stamp's age of
14 ns, 9 ns for the commit and crossing, 104 ns to move 122 FIFO words into the
queue at one a core cycle, and 5 ns for the key). The record then takes the
read bus for 61 core cycles (52 ns), in which the merge releases nothing else.
That gives (2,769 - 182) x 3.125 = 8,080 bytes. A frame that stays open for up
to about 2.56 us (8,000 bytes at line rate) is therefore carried without loss.
What limits it is the time that it stays open, so pauses inside a frame lower
the length that is carried. A frame that stays open longer causes drops on the
other ports, which are counted there.

Release loop
------------

The key of a port is the timestamp of its head record when its queue holds one
and otherwise its watermark. The merge takes the minimum of the eight keys with
the port number appended (67 bits), so the lower port wins a tie, and releases
that port only if it holds a frame. This is exactly "the smallest head and below
every watermark". While ``STATUS.TIME_STOPPED`` is set the minimum is taken
over the ports that hold a frame. A frame below the last released timestamp
goes out with the late flag.

The loop closes in 3 core cycles. The merge keeps the head key and two keys
ahead for every port in its own flops, so the loop stays inside it. The first
two cycles cover the three levels of 67-bit compares (8 to 4 to 2 in the first,
2 to 1 and the release decision in the second). In the third the released
port's next key moves into head. The queue is then asked for one more
descriptor. A backlogged port releases every 3 cycles, so the key fetched now is
needed two releases later, and the refill has 6 cycles from the farthest queue
(the read, its output register, three register stages over the 400 um from
queue 0 to the east column, and the merge's input register). With one key ahead
it would have only 3 and the backlog would drain at more than 4.5 cycles a
frame.

One release every 3 cycles is 1,171.875 / 3 = 390.6 million frames a second.
Eight ports at line rate with 64-byte frames give 8 x 25 Gb/s / 672 bits =
297.6 million, or 297.6 / 1,171.875 = 0.254 frames a core cycle against 0.333,
a margin of 31%.

A release also needs room in the packer and a free read bus, as described under
Packer and read bus.

Duplicate loop
--------------

The table is one ``fakeram7_2048x39``, indexed by signature bits 10:0. An entry
holds a valid bit, signature bits 31:11 (21 bits) and timestamp bits 24:8 (17
bits in units of 256 ticks, 1.024 us), 39 bits in all. The loop closes in the
same 3 core cycles as a release. Every three-cycle slot holds one read, for the
frame entering the check, and one write, for the frame that entered in the slot
before, so the single-port macro is never asked for two accesses in a cycle.
When a frame reads the index that the previous frame is about to write, the
pending write is forwarded to it. So back-to-back frames behave as if each
finished before the next began.

A scrubber uses the slots without a frame to read an entry and clear it if it
is older than ``DUP_WINDOW``. It takes the same forwarding, skips an index with
a write pending, and a frame forwards from a pending clear, so a frame's result
always wins. With no traffic a pass over 2,048 entries takes 2,048 x 3 = 6,144
cycles (5.2 us). At full load with 64-byte frames the free slots are
0.333 - 0.254 = 0.079 a cycle, and a pass takes about 25,900 cycles (22 us).
After a core reset the table is swept clear in 2,048 cycles before it is used.

The age of an entry is measured against the age frontier, which is the smaller
of the merge's smallest key and the timestamp of the oldest frame released but
not yet checked. The time field wraps every 2^17 x 1.024 us = 134.2 ms, and the
frontier must keep moving while the ports are idle. If it were the last released
timestamp, it would stop during a quiet period, no entry would age out, and a
copy of an old frame arriving about 134.2 ms later would look young and be
flagged. The merge's smallest key follows the idle markers, and so the time
base, while the ports are idle. It does not run ahead of frames held back by
AXI back-pressure, since those are still queued or unchecked. ``DUP_WINDOW`` is
at most 65,535 x 1.024 us = 67.1 ms, under half the wrap, so the modulo
difference is never ambiguous, and an entry is cleared within one pass (22 us)
after it leaves the window.

Host memory
-----------

A block is 2,048 bytes, written as one AXI4 burst of 64 beats of 32 bytes.
``RING_BASE`` is 2 KB aligned, so a burst never crosses a 4 KB boundary. Records
run on from one block into the next. Keeping each frame inside a block would
waste most of a block on mid-size frames. For example a 1,009-byte frame is a
record of 16 + 1,024 = 1,040 bytes, two do not fit in 2,048, and every frame
would take a whole block. At line rate that is 8 x 25 Gb/s / (1,029 x 8) = 24.3
million frames a second x 2,048 bytes = 49.8 GB/s against the 37.5 GB/s of the
AXI port, so about 25% of the frames would be lost. Running on, they need 24.3
million x 1,040 = 25.3 GB/s.

When no record has been added to a partly filled block for ``FLUSH_TIMEOUT``
cycles (1 us at reset) and none is in progress, the packer fills the rest of the
block with one pad record and sends it. A block at ring index ``i`` is written
only when ``i + 1`` modulo ``RING_BLOCKS`` is not ``RING_READ``, and
``RING_WRITE`` moves past it when its write response arrives. Two bursts may be
outstanding. At the worst load (below) a block is completed every 2,048 / 28.2
GB/s = 73 ns, so the host may take up to about 145 ns to answer a burst before
the master waits.

The AXI port moves 32 bytes a core cycle, 32 x 1.171875 GHz = 37.5 GB/s. The
read bus from the queues to the packer also moves one 256-bit word a cycle, and
a record takes max(3, its queue words) cycles on it.

============= ================ ============ =========== ========= ============= ==========
frame         million frames   host bytes   host GB/s   AXI load  read bus      read bus
              a second (x8)    a frame                            cycles        load
============= ================ ============ =========== ========= ============= ==========
64 bytes      297.6            80           23.8        63%       3             76%
65 bytes      294.1            96           28.2        75%       4             100.4%
1,009 bytes   24.3             1,040        25.3        67%       33            68%
1,518 bytes   16.25            1,536        25.0        67%       49            68%
============= ================ ============ =========== ========= ============= ==========

The AXI port carries eight ports at line rate for every frame length, and the
worst case is a 65-byte frame (96 bytes in host memory for 85 on the wire). The
read bus does so for every length except 65 bytes, where 294.1 million x 4 =
1,176.5 million words a second exceed the 1,171.9 million cycles by 0.4%, and
66 to 69 bytes leave less than 5% spare. With all eight ports carrying back-to-back
65-byte frames, the queues and FIFOs (80 such frames a port) fill after about
640 / 1.15 million = 0.56 ms, and then about one frame in 250 is dropped and
counted.

Packer and read bus
-------------------

The packer keeps its free space in 16-byte units. The two block buffers hold
2 x 2,048 / 16 = 256 units, so ``pack_free_units`` has 9 bits. A record takes
1 + ceil(captured length / 16) units (5 for a 64-byte frame, 121 for the
largest). The merge releases only when ``pack_free_units`` is at least the
record's units, because the read bus has no back-pressure. ``pack_free_units``
is a flop that counts every release pulse up to the previous cycle. Releases
are at least 3 cycles apart, so the value the merge decides on already includes
the last release. A block's 128 units return when its last beat has left the
buffer, and a dropped duplicate returns its units at once. Before a pad record
the packer shows the merge no free space for four cycles. Every release granted
before that arrives in the first two, and the pad is written only if none did,
so a release and a pad never take space in the same cycle. Units returned in a
cycle with a release or a pad are counted one cycle later, which keeps the next
value to one sum that the release pulse only selects.

The read bus runs east along the queue band from port 0 to the packer, with a
register stage every two ports. Each queue delays the start of its read so that
every port's words reach the packer the same number of cycles after its
release. The merge then spaces releases by max(3, the queue words of the
previous record) cycles, so records arrive in release order and never overlap.
For 64-byte frames that is one release every 3 cycles, and for a 1,518-byte
frame 49 cycles.

Floorplan
---------

The MAC cluster and the PCIe bridge are hardened in a row along the SerDes
side, so every wide interface sits on the long south edge in their pin order,
first the eight receive streams from the west, then ``core_clk`` and
``core_rst_n``, then the AXI channels at the east end.

========= ====================================================================== =======
edge      signals                                                                pins
========= ====================================================================== =======
south     8 receive ports x 78 (``rxN_clk``, ``rxN_rst_n``, data 64, keep 8,     1,007
          valid, sop, eop, err) = 624, ``core_clk`` and ``core_rst_n`` 2, AXI
          write address 86, write data 291, write response 4
north     register port 86, ``ts_clk`` and ``time_gray`` 65, scan 97             248
east      none                                                                   0
west      none                                                                   0
========= ====================================================================== =======

Along 560 um the south edge averages one pin every 0.56 um. The 381 AXI pins
share the east column's 121 um (0.32 um, about seven M3 tracks each).

The die is 559.872 x 280.8 um (1.99:1), sized after the first synthesis, when
the top proved to hold 88,000 cells rather than the 17,000 first planned.
Along the south edge stand the eight partitions of 45.36 x 162 um in port
order from the west, with 8.208 um channels. Each sits over its own receive
pins, and its ``cagg_rx_stage`` fills the strip of 5.4 um between the pins and
the partition, so receive data enters from the south. The width adds up as
9 x 8.208 (a channel west of each partition and one east of partition 7) +
8 x 45.36 + 123.12 (east column) = 559.872 um. The height adds up as 6.48
(receive stage strip and core margin) + 162 (partitions) + 4.32 (spine) + 84
(queue band) + 24 (north strip and core margin) = 280.8 um. Every net
between the band or the partitions and the east column crosses the line east
of partition 7 and queue 7's SRAM, where M2 and M4 pass only in the strips
outside the macros (run cagg-31). Every step is a
multiple of 0.432 um across and 2.16 um up, so partitions and macros land on
the routing tracks.

* The queue band holds each port's two ``fakeram_256x128`` right over its
  partition. Their pins are all on one long side, so the left macro is placed
  in R0 and the right one mirrored, and both pin edges face the channels where
  ``cagg_queue`` sits. The queue stream runs straight north out of the
  partition. The 256-bit read bus runs east along the band.
* The east column of 123.12 um holds the merge, the duplicate table along
  the east edge above the block buffers, the two block buffers side by side
  (66.5 um, and a 12 um pin channel between them) low against the east edge, next to
  the AXI pins, and the AXI register bank at the south-east corner. Against
  the column's west edge instead, they left the packer's logic no room
  between the merge and their pins (run cagg-09). The merge's registers
  stand in the column's west two thirds between y = 100 and 205 um
  (TOP_MERGE_ROWS). Left free at the column's north end, they drew the
  merge's inputs from the queue band into the rows above y = 160 um, which
  overflowed, while M6 over partition 7 lower down had room (runs cagg-23
  and cagg-25).
* The north strip holds ``cagg_regs`` and ``cagg_time_base`` next to their
  pins. The time and register buses run south to each partition's west edge
  over the queue band on M6 and M7 and drop down the channels.

================================ ===================== ========= ========== ==========================
macro                            size (um)             area      count      place
================================ ===================== ========= ========== ==========================
``fakeregfile_128x64``           8.36 x 33.6           281 um²   2 a port   side by side under the
                                                                            partition's north edge
``fakeram_256x128``              16.72 x 84.0          1,405 um² 2 a port   queue band over the
                                                                            partition
``fakeram7_2048x39``             20.33 x 166.6         3,387 um² 1          east column, east edge
``fakeram7_64x256``              33.25 x 46.8          1,556 um² 2          east column, low
================================ ===================== ========= ========== ==========================

Inside a partition data flows north. Input and stamping sit at the south edge,
rules and CRC in the middle, and the two FIFO macros under the north edge with
the read side and the queue stream registers.

======== ======================================================================== ======
edge     partition pins                                                           pins
======== ======================================================================== ======
south    ``rx_clk``, ``rx_rst_n`` and the registered receive stream (76)          78
north    ``q_data[127:0]``, ``q_valid``, ``q_ready``, ``port_alive``,             134
         ``port_in_reset``, ``core_clk``, ``core_rst_n``
west     ``time_gray[63:0]``, the register handshake (75), ``scan_en``,           148
         ``scan_in[3:0]``, ``scan_out[3:0]``
======== ======================================================================== ======

``q_data`` is taken at a ``core_clk`` edge where ``q_valid`` and ``q_ready`` are
both high. ``cfg_req`` and ``cfg_ack`` are a toggle pair, with ``cfg_write``,
``cfg_addr`` (byte offset / 4) and ``cfg_wdata`` held while the toggles differ,
and ``cfg_rdata`` valid from the acknowledge of a read. ``port_alive`` is the
heartbeat toggle in ``core_clk``.

The partition outline is sized for 55% utilization. At an assumed average of
0.115 um² a cell (flops are 0.29 to 0.36 um², simple gates 0.06 to 0.13 um²),
22,000 instances take about 2,530 um², which needs 4,600 um² of rows. The FIFO
macros with a 2 um halo on the three sides away from the edge add about 20.7 x
35.6 = 740 um², so the partition is about 5,340 um², rounded to 42 x 128 =
5,376 um². The outline is resized from the first synthesis. The measured
utilization is given in the results table of the README.

Partitions route M1 to M5 with supply pins on M5 straps. The top routes to M7,
joins the partitions and the SRAM supply pins (M4) with its own M5 to M7 grid,
and has its supply pins on M7.

Clock trees
-----------

``core_clk`` enters at the south edge between receive port 7 and the AXI pins.
Its trunk runs north in the channel east of partition 7 and then west along a
spine at the foot of the queue band, with taps to the queue units, to every
partition's ``core_clk`` pin and to the east column. Insertion is 600 ps at SS
from the block pin to every register, counting each partition's own latency,
which its Liberty view gives, and skew is at most 100 ps at every corner. These
numbers match the PCIe bridge, which shares the clock. One tree cannot give the
same delay at every corner (600 ps at SS is about 350 ps at FF), so TT and FF
insertion are reported beside it.

Each SRAM clock pin is tapped 40 to 60 ps ahead of the flops that drive its
inputs, inside the 100 ps window. The macros need 50 ps of hold at every corner.
The top has 16 x 138 + 52 + 2 x 264 = 2,788 SRAM inputs, and balanced clocks
would leave each about 27 ps short at FF, two hold buffers each. That is 406 to
1,016 um², depending on the cell, against about 1,012 um² allowed (10% of
88,000 x 0.115 um²), the whole budget. With the early tap the data changes 40 to 60 ps plus the
flop's clock-to-output after the macro's edge. The flop-to-pin paths carry no
logic, so they can give up that much setup. The FIFO macros in the partition
are treated the same way, and their write masks are tied.

We build the trees with the flow's tree builder and then finish them in our
own hook. The SRAM and partition clock pins are taken off the net before the
tree is built, because the builder would put them on a macro tree of their own.
After the tree, each clock gets a chain of buffers at its port until its mean
insertion meets the target. Each early pin then gets a tap buffer of its own
on the tree net whose arrival fits its goal best. The tap buffer stands at that
net's driver, so the long wire to the macro hangs on the tap and not on the
tree. Placed at the macro instead, the taps loaded low tree nets with up to
150 um of wire and spread the top's registers over 176 ps. A pin that no tree
net within 150 um serves early enough, such as the ``core_clk`` pin of a
partition at the west end of the row, gets a buffer chain of its own from the
port, up the channel and then west. Pins that still arrive early get delay
stages up to their goal.

Each ``rxN_clk`` goes to its ``cagg_rx_stage`` row and into its partition,
where the tree, the FIFO write clocks included, is 350 ps at SS with 80 ps of
skew. The receive input budget (data valid 1.15 ns after the clock, held 60 ps)
counts from the mean clock arrival at the registers, and signoff finds that
mean among the top's own registers only, never inside a hardened partition.
Without a top register on ``rxN_clk`` the 60 ps hold would count from the pin
against the partition's hidden 350 ps tree, about 250 ps short on 608 inputs.
So each stream is registered at the top by a row of 76 flops on a top tree
matched to the partition's internal latency, and the partition takes registered
data on a path between two matched trees. ``ts_clk`` and ``cfg_clk`` have small
trees in the north strip.

In ``shift`` the same trees carry ``scan_clk``, so every functional crossing
becomes a same-clock path from a tree of about 100 ps (``ts_clk``,
``cfg_clk``) or 350 ps (``rx_clk``) to one of 600 ps. Meeting hold on them would
take up to about 440 ps of delay on each bit. The shift constraints keep each
crossing's hold exception instead. With ``scan_en`` at 1 a scan flop captures
its scan input and not D, and the synchronizer flops are out of the chains, so
no crossing path is captured during shift. The scan paths themselves cross
trees only through lock-up latches.

Power and IR drop
-----------------

Static IR drop is 3% of the supply per rail in all, split 1% in the partition
and 2% at the top, because the drops of the two levels add at a partition cell.
The macro powers are 4 mW for each ``fakeram_256x128``, 3 mW for the
``fakeram7_2048x39`` and for each ``fakeram7_64x256``, and 1.5 mW for each
``fakeregfile_128x64``. That is 2 x 1.5 = 3 mW in each partition and
16 x 4 + 3 + 2 x 3 = 73 mW at the top, most of it in the queue band (8 mW over
each partition).

The top is fed through its M7 supply pins. We take the chip's M8 straps to
cross them every 21.6 um for each net, so the drop is computed with a feed
point on each M7 strap at each such crossing. The partition is fed where the
top's M6 straps cross its M5 supply pins.

Budgets
-------

The project's own scripts hold these budgets and report them per level.

=============================== ================================================== ==========
budget                          limit                                              level
=============================== ================================================== ==========
hold buffers                    under 8% of standard-cell area                     partition
hold buffers                    under 10% of standard-cell area                    top
SLVT cells                      at most 35% of cells                               both
static IR drop                  1% (partition), 2% (top)                           both
``core_clk`` tree               600 ps at SS, skew 100 ps at every corner,         top
                                SRAM clock offsets reported apart
``rx_clk`` tree                 350 ps at SS, skew 80 ps                           partition
utilization                     55%                                                partition
channels                        at most 12 um (8 um planned)                       top
outline                         about 2:1, at most 160,000 um² (559.9 x 280.8 um   top
                                now, 2% left for rework)
outline                         at most 7,350 um² (45.36 x 162 um now)             partition
scan chains                     under 1,500 flops each                             both
=============================== ================================================== ==========

Verification
------------

The testbench, its runs and their pass criteria are described in the
Lemvig-CAGG verification plan. Its workload run measures the release cycles per
thousand frames while a backlog built by AXI back-pressure drains (at most
3,000) and the drops with all eight ports at line rate with 64-byte frames
(none). The release protocol across the FIFO and the duplicate pipeline are
model-checked in Murphi before their RTL, as described in the Lemvig-CAGG
protocol models, and each counterexample is turned into a bench case. Every
fault found in this plan, with the run or check that covers it, is listed in
the Lemvig-CAGG design review. The project's scripts also run a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, and flat timing of the whole hierarchy.
