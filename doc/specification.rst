===========================
Terceira-MSTB specification
===========================

Terceira-MSTB is the branch switch of a two-port DisplayPort MST hub. It takes
one four-lane upstream link, aligns and descrambles the lanes, recovers up to
``STREAMS`` DSC-compressed streams from the 64-slot MTPs, buffers them in eight
512 x 32 SRAMs and repacks each stream into the MTPs of one of two downstream
ports. Streams stay compressed throughout. The block is one flat level, ``mstb``,
in sky130hd, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C.

This document is the specification. The ports and registers are tabled in the
interface document (*Terceira-MSTB interface*), and the floorplan is described in
*Terceira-MSTB floorplan*. Everything that verification needs is stated here once.

Parameters
==========

================  ==========  ===============================================
name              value       meaning
================  ==========  ===============================================
``STREAMS``       2 (2 to 6)  streams carried; set by the first synthesis
``REGION_WORDS``  1024 / S    words of 16 bytes per stream, rounded down
``SIDE_DEPTH``    16 or 32    control-slot FIFO entries per stream (below)
``STAGE_WORDS``   8           write staging words per stream
``AHEAD_WORDS``   7           read-ahead words per stream, reads in flight
                              included
================  ==========  ===============================================

The first whole-top synthesis of every unit at full size, at ss_100C_1v60,
gave these cell counts, and ``STREAMS`` takes the value nearest the planned
36,000:

=========  ======  =========
STREAMS    cells   registers
=========  ======  =========
2          40,537  13,444
3          53,668  16,269
4          61,765  18,190
5          74,302  20,789
6          86,467  23,388
=========  ======  =========

After the timing work on both sides the design was 43,163 cells at
``STREAMS`` = 2 (runs 3 to 7), and release 1.0 synthesized to 42,918 cells
(run 11, after the fixes W1 and W3 of *Design review*). Release 1.1 added
``EB_PEAK`` as an ECO on the routed 1.0 layout: 449 cells added and 89
removed (runs 14 and 15). Release 1.2 holds it in the RTL, which synthesizes
to 43,394 cells, 66,274 placed with taps, clock trees and repairs (run 16).
Release 1.3 adds 720 spare cells to the same netlist, 66,712 placed in all
on its first build (run 19) and 65,616 in its release run (run 20), whose
clock gates are split before the tree and whose tree builder copies none.

Symbols and framing
===================

A symbol is a byte with a K flag. The lanes deliver four symbols per lane per
``rx_clk`` cycle, symbol 0 first in time, on ``lane<n>_data[8i+7:8i]`` and
``lane<n>_k[i]``. The ports deliver sixteen symbols per core cycle.

Control codes
-------------

=========  ======  =========  ================================================
name       code    K symbol   use
=========  ======  =========  ================================================
SR         0x1C    K28.0      MTP header that also resets the scramblers
MTPH       0xBC    K28.5      plain MTP header
ACT        0x7C    K28.3      MTP header carrying the allocation-change trigger
STUFF      0xF7    K23.7      stuffing in a stream's slot, carries nothing
LS         0xFB    K27.7      line start of a stream
LE         0xFD    K29.7      line end of a stream
=========  ======  =========  ================================================

MTPs and slots
--------------

A time slot is one symbol on each of the four lanes at the same symbol time, so
a slot carries four symbols of one stream, lane 0 first. An MTP is 64 slots.
Slot 0 holds the header, with the same header symbol (SR, MTPH or ACT) on all
four lanes. Slots 1 to 63 are allocated to streams by a slot table. After
alignment the core handles one group of four slots per cycle, so an MTP takes
16 valid core cycles upstream and exactly 16 cycles at a port.

A stream's slot is one of three kinds:

- a data slot, whose four symbols are all data (K = 0), four bytes of the stream;
- a stuffing slot, four STUFF symbols, which is dropped;
- a control slot, four LS or four LE symbols.

Any other mix in an allocated slot is malformed. It is counted, and the stream is
marked broken (see `Broken streams`_).

Scrambling
----------

Each lane has its own scrambler, the LFSR of DisplayPort and PCI Express 1.x
with G(X) = X^16 + X^5 + X^4 + X^3 + 1 in its Galois form. Its state S is 16
bits. At an SR symbol S is set to 0xFFFF and the symbol passes unchanged. For
every other symbol a key byte is made by stepping the LFSR eight times, bit 0
first. The bit that leaves S[15] is the key bit, and it enters S[0] and is
XORed into S[3], S[4] and S[5]::

    key[j] = S[15]
    S      = {S[14:0], S[15]} ^ {10'b0, S[15], S[15], S[15], 3'b0}

A data symbol is sent as ``data ^ key`` and a K symbol is sent unchanged, but
still uses up its key. On zero data the 16 symbols that follow an SR on a lane
are therefore sent as FF 17 C0 14 B2 E7 02 82 72 6E 28 A6 BE 6D BF 8D. The
block descrambles upstream data and sends unscrambled symbols at the ports,
since the transmit blocks scramble their own links.

Clocks, resets and modes
========================

=============  =========  =============  =========================================
clock          frequency  period in SDC  source
=============  =========  =============  =========================================
``core_clk``   82.5 MHz   12.121 ns      hub PLL
``rx_clk0-3``  67.5 MHz   14.814 ns      lane CDRs, 0.5% down-spread
``pclk``       50 MHz     20.0 ns        APB host
=============  =========  =============  =========================================

The six clocks are asynchronous to each other. The lane clocks come from one
transmitter, so they share its frequency and its down-spread profile and differ
only in phase. Down-spread only lengthens the lane period, so timing uses the
nominal 67.5 MHz.

The ``func`` mode is normal operation with ``test_mode`` = 0 and ``scan_en`` = 0.
The ``shift`` mode is scan shift with every clock at 20 MHz, ``test_mode`` = 1 and
``scan_en`` = 1. In ``shift`` every reset synchronizer passes its raw reset
straight through and every clock gate is open. The core's clock gates are also
open while the core is in reset, so that every register behind them sees a
clock edge during reset, as the register resets do in a simulation that
starts inside reset. The gate of each port's output register is the
exception: it opens for scan and for the port handshake only (see `Resets`_).

With ``test_mode`` = 1 and ``scan_en`` = 0, as in a scan capture, the block
works as in ``func``, except that every reset synchronizer still passes its
raw reset straight through, so each reset also releases at once.

Resets
------

Every clock domain has its own active-low asynchronous reset: ``core_rst_n``,
``rx_rst0_n`` to ``rx_rst3_n`` and ``presetn``. Within its own domain a reset
asserts at once and is released through a two-stage reset synchronizer.

A reset that another domain must follow reaches it in one of two ways. Where the
receiving flops hold nothing that other logic of their domain uses while they
clear, the copy asserts at once through a reset synchronizer fed by the source
reset. Where other logic of the receiving domain keeps running, the copy is a
plain synchronizer of the reset level, so it asserts and releases on the
receiving clock, and the receiving logic first stops using the affected state
and then clears it on a clock edge. This second kind exists because an
asynchronous clear between two edges can change a flag inside another
register's setup window, and partial updates of running state would follow.

================  ==========================================================
reset alone       what happens
================  ==========================================================
``rx_rst<n>_n``   Lane n stops writing at once and its write pointer clears.
                  The core sees the reset level through a two-stage
                  synchronizer, which is one stage shorter than the pointer
                  synchronizers, so it always sees the reset before any
                  pointer movement that the reset caused. It then stops every
                  common read, drops alignment, holds lane n's read pointer at
                  0, and treats lane n as empty until the synchronized reset
                  releases. Every stream is marked broken. After release the
                  lanes realign on the next SR.
``core_rst_n``    Every core register returns to reset, the tables, stream
                  parameters and counters included. The write side of each
                  elastic buffer follows through a reset synchronizer that
                  asserts at once, because nothing on the lane side reads
                  those flops while they clear. Port ``valid`` clears at the
                  first ``core_clk`` edge in reset. The port data registers and
                  the OSD stages have no reset and keep clocking, so nothing
                  that a neighbour samples changes between clock edges. The
                  assembly valid and skid flags that the output register loads
                  from also clear on an edge, and its clock gate does not open
                  for the reset. A word that still shows ``valid`` high after
                  the edge where the reset asserts is therefore a whole word,
                  and with ``ready`` low it is the held one. The APB bridge
                  keeps answering, with ``apb_slverr``, while the core is in
                  reset.
``presetn``       The APB bridge resets at once. The core half of the APB
                  handshake sees ``presetn`` through a two-stage synchronizer,
                  one stage shorter than its request synchronizer, so it stops
                  taking requests before it can see the request toggle move.
                  It then clears its half on a ``core_clk`` edge. A transfer in
                  flight is dropped, except a write whose request reached the
                  core before the core half saw the reset, which completes.
                  Configuration and counters are kept.
================  ==========================================================

Short reset pulses need three guards, because a synchronizer can still show
the state from before a reset for a few cycles after it ends:

- the lane side ignores its full test for 8 lane cycles after its reset, since
  the core's read pointer may not have cleared yet;
- the core keeps a lane empty for 2 cycles after its synchronized reset
  releases, so the cleared write pointer has passed its three stages first;
- the bridge starts no transfer for 8 ``pclk`` cycles after ``presetn``
  releases, so an acknowledge from before the reset cannot end a new transfer.
  An access in the first cycle after release waits in its access phase.

The bridge's core half keeps running while the core is in reset, so it
follows the core's reset state through a synchronizer too. The flops that it
reads in the registers (the response flag, read data, error and the DSC
multiplier's busy flag) never clear between edges. An answer can still have
been formed at an edge where the registers behind it were clearing, so the
core half holds every answer for two ``core_clk`` cycles before it toggles the
acknowledge. A core reset that asserted before the edge that formed the answer
has reached the synchronizer's output by then, and the transfer ends with
``apb_slverr`` and read data 0 instead.

A lane reset of any length reaches the core, because the lane's running flag
stays low until two lane clock edges after the reset ends, which is longer
than two core cycles.

No port accepts a transfer while the logic behind it is in reset. Lane symbols
are not written while lane n or the core is in reset. A port's ``valid`` is low
while the core is in reset. ``apb_ready`` is low while ``presetn`` is low, and
an APB transfer during a core reset completes with ``apb_slverr`` = 1, read data
0 and no write.

Lane receiver and elastic buffer
================================

Each lane registers its four symbols and ``valid`` at the pins on ``rx_clk<n>``.
A registered word with ``valid`` high is written as one 36-bit entry into a
16-entry elastic buffer of flops. The write pointer is 5 bits in Gray code and
is synchronized into ``core_clk`` through three stages. The core's read pointer
is synchronized into ``rx_clk<n>`` through two stages. A word that finds the
buffer full (by the lane side's view of the read pointer) is dropped and sets
the lane's overflow flag, which reaches the core through a synchronizer, drops
alignment and is counted. A word with ``valid`` low is not written. The
registered ``valid`` clears at once in a lane or core reset, with the rest of
the lane's write side, and reaches the core through two stages, as the lane's
reset level does. So while lane n is held in reset, ``STATUS`` reads it as in
reset and not valid.

The core reads a lane when its synchronized write pointer differs from the read
pointer. A difference above 16 is impossible in operation and drops alignment.

Depth
-----

The read side runs at 82.5 MHz against at most 67.5 MHz of writes, so in
operation a lane holds only what its synchronization latency leaves in it. The
depth has to cover, for the lane that arrives first:

===========================================================  =========
item                                                          words
===========================================================  =========
lane skew, 8 symbols                                          2
write pointer latency, register and 3 core stages (36.4 ns)   3
read pointer latency into the lane clock, 2 stages            2
alignment wait after the first SR is found (8 core cycles)    7
===========================================================  =========

That is 14 words against 16, so the buffer never fills in operation. An aligned
lane's level stays near 3 words, since all lanes share one frequency. (Release
1.0 gave the write pointer latency as 3.6 ns and 2 words, and the sum as 13.
Three core stages take 36.4 ns, which is 3 words.)

Peak fill
---------

From release 1.1 the core records, for each lane, the largest fill of its
elastic buffer since the last write to ``EB_PEAK`` (see *Terceira-MSTB
interface*, *Global registers*). It lets bring-up see how close a lane runs to
full, which no other register shows.

A lane's fill in a core cycle is its synchronized write pointer (the third
stage, registered once more and turned to binary) minus its read pointer,
modulo 32. This is the difference that the depth check compares with 16. The
read decision compares the third stage itself, a cycle earlier, so a word
counts in the fill for at least one cycle before it is read. It counts only while the lane is usable, that is
out of reset and past the two-cycle wait after its release. In every other
cycle the lane's fill is 0. In each core cycle each 5-bit field of ``EB_PEAK``
takes the larger of its own value and its lane's fill, so a field reads 0 to 16
in operation. A value from 17 to 31 records a pointer difference above 16,
which the depth check treats as a fault (it drops alignment if the block was
aligned, and restarts the hunt otherwise).

The fill is the core's view. Words whose write has not yet come through the
write pointer's synchronizer are not in it, and the lane's full test sees the
read pointer two lane cycles late, so the lane side can count up to 5 words
more than the field shows (the two latency rows of the table above). A field
of 11 or more therefore means that the lane may have been full. A lane whose
reads stop for longer than those latencies while it keeps writing reads 16.

A write to ``EB_PEAK``, of any data, clears the four fields in the cycle in
which it takes effect, and each field takes that cycle's fill as its new value.
This is the rule of a counter clear, so a new peak in the cycle of a clear is
kept. For example, a lane at fill 5 in the cycle of the clear reads 5 after it,
not 0. Fills between a read and the clear that follows it are not recorded,
so software that reads and then clears can miss a peak in that gap.

The resets act on it as follows:

- ``core_rst_n`` clears all four fields. A read right after the reset shows only
  fills since the release, which are 0 while the lanes are idle.
- ``rx_rst<n>_n`` leaves ``EB_PEAK`` as it was. Lane n's fill is 0 during the
  reset and its release wait, so its field keeps the peak from before the reset
  until a larger fill comes. The other lanes' fields keep counting, and they
  can rise while the other lanes wait for lane n during the hunt.
- ``presetn`` changes nothing, since the register is in the core. A write to
  ``EB_PEAK`` that had already reached the core half when ``presetn`` asserted
  completes, as the table above says of every such write, so a read after the
  release shows either the old peaks or the fills since that clear.

The skew run reads ``EB_PEAK`` after its traffic, and every field must be at
most 14, the bound of the table above, and above 0 on a lane that carried
traffic. Since the field is the core's view, it stays below that bound by the
write pointer's latency, and an aligned lane's field stays near its skew in
words plus 1.

Alignment and deskew
====================

While hunting, the core reads and drops each lane's words on its own until it
finds SR in that lane, at any of the four symbol positions. It then stops
reading that lane and keeps the word that holds SR. When all four lanes have
found SR within 8 core cycles of the first, the block is aligned. Otherwise it
hunts again. Hunting needs SR in at most one MTP header of two.

Aligned, the core reads all four lanes in the same cycle whenever none of them
is empty, and rotates each lane by its SR position, so that every lane's SR
lands on symbol 0 of one core word. The word with SR is slot group 0 of an MTP.
Each valid aligned word is one slot group, and groups count 0 to 15.

Alignment is lost, and the block hunts again, when any of these occurs:

- a lane or core reset, or a lane's ``valid`` low (synchronized);
- an elastic buffer overflow or a pointer difference above 16;
- in group 0, the four lanes' symbol 0 are not one header symbol (SR, MTPH, ACT);
- an SR symbol on any lane outside symbol 0 of group 0.

Every loss from the aligned state is counted once in ``ALIGN_LOSS`` and marks
every stream broken. Faults while hunting are not counted.

Descrambler and MTP framer
==========================

Each lane's descrambler is reset by the SR in group 0 and advances four symbols
a cycle, as in `Scrambling`_. The framer counts groups, checks the header, and
reports ACT headers. It gives the demapper one group per valid cycle: four
slots, their slot numbers and whether group 0 carried ACT.

Upstream slot table and allocation change
=========================================

The upstream slot table has 64 entries, each an enable bit and a stream number.
Entry 0 is ignored. A slot whose entry is disabled, names a stream at or above
``STREAMS``, or names a stream that is not enabled, is ignored.

Software writes only the pending copy. It arms a change by setting ``UP_ARM``.
When an MTP arrives with an ACT header while ``UP_ARM`` is set, the active table
takes the whole pending copy for the next MTP, so the MTP that carries ACT is
the last one under the old table. ``UP_ARM`` clears when the copy is made. An ACT without
``UP_ARM`` changes nothing. The demapper looks up each group one cycle ahead,
so the copy is made at the end of the MTP's last groups, before the look-up of
the next MTP's group 0, which makes slots 1 to 3 of that MTP follow the new
table too. A pending write in the
cycle of the copy stays in the pending copy only.

Slot demapper
=============

For each allocated slot the demapper acts on its kind:

- a data slot appends four bytes to the stream's write staging, lane 0 first;
- a stuffing slot is dropped;
- an LS or LE slot goes into the stream's control FIFO with its position;
- a malformed slot is counted in ``MALFORMED`` and marks the stream broken.

Malformed slots of enabled streams are counted, broken or not. Each stream
reports at most one overflow, control overflow, break and restart per cycle.

A stream's position is its write word (within its region) and the slot within
that word (0 to 3). Data slots fill words in order. At LE the part-filled word,
if any, is padded with zero bytes and completed, and the next data start at the
next word. The LE entry's slot number tells the reader how many slots of that
word are data. LS does not pad. Data between an LE and the next LS, and a
line that ends at an LS with no LE, are legal and are carried like any data.
A part-filled word waits for more data or an LE.

Control FIFO
------------

Each stream has a FIFO of ``SIDE_DEPTH`` entries, one per control slot, each
holding the code (LS or LE) and the position. The FIFO stands in the read
side beside the fill decision: pushes cross from the write side registered,
and the write side keeps its own count for the full test. It is sized for the shortest
lines that a full region can hold. Lines carry at least 640 data bytes, so a
region of ``REGION_WORDS`` x 16 bytes holds at most ``ceil(REGION_WORDS * 16 /
640)`` lines and needs two entries a line and two more. That gives 16 at
``STREAMS`` = 4 to 6 and 32 below. A control slot that finds the FIFO full
marks the stream broken and is counted in ``CTRL_OVERFLOW``. The full test
sees pops up to three cycles late, since they are decided on the far side of
the die, so the FIFO can be found full up to two entries early for lines of
640 bytes or more. A break or restart clears the count, and pops of the
dropped entries that arrive after it are not counted. A third control slot
of one stream in one group is handled as an overflow, since lines of 640
bytes never give one.

Stream buffer
=============

The stream buffer is a logical memory of 1,024 words of 128 bits in eight SRAMs.
Bank 0 holds the four SRAMs west of the middle and bank 1 the four east. The
bank is bit 0 of the word address and the SRAM row is bits 9 to 1, so a
stream's consecutive words alternate banks. Stream s owns the region of
``REGION_WORDS`` words from ``s * REGION_WORDS``, and its pointers wrap within it.
Port 0 of every SRAM only writes and port 1 only reads.

Write path
----------

Completed words wait in the stream's staging of ``STAGE_WORDS`` words until their
bank writes them. Each bank writes one word a cycle. When several streams have a
word for one bank, the stream with the most completed words waiting goes first,
and the lowest stream number breaks a tie. Upstream delivers at most 16 bytes a
cycle, one word, against two words of write bandwidth, but completions come
in bursts: several streams can complete words for one bank in one cycle, and
an LE can complete a padded word in the same cycle as a full one. A search over
every reachable state of this order, with a group every cycle and any slot
given to any stream, found at most 3 staged words in one stream at
``STREAMS`` = 2 and 3, and 4 at ``STREAMS`` = 4, with one LE per stream at the
worst moment. A replay of the worst traces into the RTL reached the same
figures. The staging holds 8 words, which is twice the worst case at 4
streams; 4 would do at 2 streams.

Lines shorter than the 640-byte minimum can complete two words a cycle in
one stream against its one write a cycle (an LE and a data slot of that
stream in every group), and no staging depth bounds that. A staging overflow
is therefore handled like a region overflow. The packer decides each word
before the staging sees it, so it bounds the staging from what it knows:
the words staged three cycles earlier plus every word completed since, with
no writes counted in between. A restart drops the staging, so from then on
the bound counts only the words completed since the restart. A word that
would take this bound above ``STAGE_WORDS`` is dropped, counted in
``OVERFLOW``, and marks the stream broken, which then restarts at its next
LS. Three cycles of writes are at most three words, so for lines of 640
bytes or more the bound stays at 7 or less and never drops a word. Another stream loses at most one bank write
after each cycle in which it had nothing staged, so it keeps to the figures
above. An assertion in the RTL holds the staging below overflow at every
size.

The stream's level is the number of words written and not yet read, plus the
completed words still in staging, and reads 0 while the stream is broken. A word that completes when the level equals
``REGION_WORDS`` is dropped, counted in ``OVERFLOW``, and marks the stream
broken. The write side sees reads up to two cycles late, so while the port is
reading a word can be dropped up to two words before the region is truly
full.

A word becomes readable in the cycle after its bank write leaves the write
side's request register for the SRAM wrapper. The SRAM
writes on the falling edge and a read issued then samples its address one edge
later, so a read never meets a write to the same word.

Read path
---------

In each cycle bank 0's read port serves one port and bank 1's the other, and
the two swap every cycle: bank b serves port 0 in cycles whose parity is b.
Each port thus reads one word a cycle, alternating banks, and the two ports
never meet on a bank. Each stream has a read-ahead buffer of
``AHEAD_WORDS`` words, reads in flight included, and requests the next word
whenever it has room and the level shows a written word. Within a port, the
stream whose read-ahead buffer holds the fewest bytes goes first on a bank, and
the lowest stream number breaks a tie. A read issued in cycle c is in the
read-ahead buffer in cycle c + 4.

The read-ahead depth covers the longest wait for a bank. A stream that takes
every slot of a port uses a word a cycle and waits at most one cycle for its
bank, so a word requested one cycle after the word before it is used arrives 6
cycles later, and the fill decision counts a word only from the cycle it is in
the buffer, which adds one. Four streams of one slot a cycle can all want one
bank at once and then wait up to 7 cycles, but each uses a word only every 4
cycles, so 3 words would cover them. Seven words cover both. The buffer keeps
the word at the read position and the next one in fixed head registers, so a
slot's four bytes come from one of nine lane positions.

Ports
=====

Each port has its own 64-entry slot table with a pending copy, and its own MTP
of 16 cycles. Its group 0 slot 0 is the header, MTPH or ACT, on all four
lanes, with ``port<p>_mtp_start`` high on that word. Slot t of the MTP is
symbols ``4t mod 16`` to ``4t mod 16 + 3`` of the word, lane 0 first.

A port table entry that is disabled, or names a stream that is not enabled or
is assigned to the other port (``STREAM_CTRL.port``), gives a stuffing slot.

Port allocation change
----------------------

Software writes the port's pending table and sets ``PORT<p>_COMMIT``. At the
port's next MTP the header is ACT, and the MTP after it uses the new table. A
disabled port sends no MTPs, so its commit waits, and its first MTP after
enabling carries the ACT.
The commit bit clears when the port takes the pending copy, which is at the
look-up of the first slots of the MTP after the ACT, so a pending write after
the bit clears belongs to the next change. Tables change only at MTP
boundaries.

Filling a stream's slot
-----------------------

For each slot that the port table gives to stream s, in slot order, the
repacker sends:

1. STUFF, if the stream is not enabled or is broken;
2. the control slot at the head of the stream's control FIFO, if its position
   equals the stream's read position. After an LE whose slot number is not 0
   the read position moves to the next word;
3. four data bytes, if the MTP's payload for the stream has slots left and the
   four bytes at the read position are in the read-ahead buffer or arrive from
   the SRAM in the next cycle;
4. STUFF otherwise. Such a slot inside a line (after LS and before LE), with
   payload left, is an underflow and is counted in ``UNDERFLOW``.

Control slots do not use payload. All four slots of a cycle are decided in one
cycle, with the slot table looked up one cycle ahead.

At most two control slots of one stream are sent in a cycle. Lines of 640
bytes or more never bring a third into one cycle, but shorter lines can (LE,
LS, one data slot and LE). The third control slot then waits for the
stream's next slot, and the stream's slots from it to the end of the cycle
carry STUFF under rule 4, so no data byte overtakes a control slot.
In lines under 640 bytes, the stream's slot after two of its control slots
in one cycle can carry STUFF with payload left and its data on hand, and it
counts in ``UNDERFLOW``. For example, lines of an LS, one data slot and an LE
that waited while the port's ``ready`` was low leave in words of data, LE,
LS and STUFF, where the STUFF stands in for the next line's data slot, which
goes one cycle later.

A stream's slots are looked up and decided for the port in
``STREAM_CTRL.port`` alone. When the field changes, the old port clears the
stream's slots from its look-up and decision registers at once, whether its
``ready`` is high or low, and those slots carry STUFF. From then
on the stream's decisions follow the new port, so the LS that restarts it is
the first control slot that the new port sends. For example, with both ports
stalled, a stream moved from port 1 to port 0 and restarted during the stall
starts on port 0 with its LS, in whichever order the two ports resume.

Payload pacer
-------------

Each stream has a fractional accumulator of 16 bits, 6 integer and 10 fraction
bits, in units of slots per port MTP. At each port MTP the pacer adds ``RATE``
and takes the integer part as the MTP's payload, keeping the fraction. When
the stream's level is above ``PACE_HIGH`` words, the payload is one slot more.
Payload beyond the stream's slots in the port table is not sent.

A stream of N upstream data slots per MTP needs about ``N * 67.5 / 82.5`` slots
per port MTP, since the port's MTPs are shorter.

The pacing loop holds a stream whose level is below ``PACE_LOW`` words. In
every cycle of the hold the stream's payload left is dropped, so it sends no
data slots and its stuffing is not an underflow. Control slots still go out
under rule 2. A held stream stays held until its level is back at
``PACE_LOW`` and its read-ahead buffer holds all its ``AHEAD_WORDS`` (7)
words, and a restart holds the stream at once. The hold does not apply while
the stream's line has ended upstream, that is, while the newest control
slot of the stream to reach the control FIFO is an LE that arrived 16 or
more cycles ago. An LS that arrives ends this in the same cycle, before the
LS can be sent. ``PACE_LOW`` = 0 turns the hold off.

We hold the stream rather than trim its payload because a starting stream
has nothing to trim against. Its region is empty when its LS goes out, and
its data arrive at about the rate at which a payload near ``RATE`` spends
them, so any payload is spent on data that are not there yet. A stream
whose source runs slower than ``RATE`` falls back to ``PACE_LOW`` in the same
way and is held until the level recovers, so it sends what arrives and no
more.

The level counts the completed words in staging and the words written but
not yet read ahead. A word takes up to 3 cycles in staging, 3 to the read
side's write pointer, 1 for the bank's turn and 5 into the read-ahead
buffer, 12 in all at ``STREAMS`` = 2, so the level alone does not show that
words are on hand. A line whose data arrive in a burst, such as a stream on
30 upstream slots in a row, which brings 7.5 words in about nine cycles, one
a cycle at most, reaches ``PACE_LOW`` before the first of these words is on
hand. Waiting for a full read-ahead buffer as well means that the first
payload after a hold meets seven words on hand, with at least ``PACE_LOW``
more on their way.

The tail of a line is different, since nothing may follow it for a long
time (the last line of a frame, or a slow stream whose last words sit below
``PACE_LOW``). Once the LE has arrived, every data slot of the line is in
the buffer and sending it cannot underflow. The 16 cycles after the LE cover
the 12 in which the word that the LE completes is written and read ahead. A
line's tail drains without new data only after an LE. A tail ended by the
next line's LS waits for that LS, and an LS that arrives before the tail has
drained holds the tail until the new line's level reaches ``PACE_LOW`` and
the read-ahead buffer is full again.

The rule keeps a stream from underflowing under two conditions:

- Lines carry at least 640 data bytes (`Line length`_). The level counts
  words, and a short line can complete a word that holds a single data slot.
- ``PACE_LOW`` is at least 4, and at least one eighth of the stream's slots
  in its port table (8 for a stream on all 63 slots). The hold sees the
  level some cycles late, and a stream whose slots are consecutive reads a
  word a cycle meanwhile, so its read-ahead buffer must not run dry first.

Above ``PACE_HIGH`` the payload grows by one slot per MTP only, so ``RATE``
must be at least the stream's need less one slot, or the region fills and the
stream breaks on overflow. ``PACE_HIGH`` must be at most ``REGION_WORDS`` - 3,
since a word is dropped on a full region up to two words before the level
reads ``REGION_WORDS``, and a ``PACE_LOW`` above that would hold the stream
for good.

The level counts no word in the read-ahead buffer, so a starting stream
sends its first data slot once at least ``PACE_LOW + AHEAD_WORDS`` words
have arrived. A running stream never sends more than its accumulated ``RATE``, plus
one slot per MTP above ``PACE_HIGH``.

For example, take a stream on 16 upstream slots with ``RATE`` 13,375 (13.06
slots), ``PACE_LOW`` 4 and ``PACE_HIGH`` 32. Its source delivers 16 x 67.5 /
82.5 = 13.09 slots per port MTP. At its LS the stream is held until its level
reads 4 with its read-ahead buffer full, that is until about 11 words (44
slots) have arrived, which takes about 3.4 port MTPs (0.65 us). It then sends 13 or 14 slots per MTP against
13.09 arriving, so the level creeps up and the hold does not act again. With
``RATE`` 768 (0.75 slots), ``PACE_LOW`` 8 and one line of 200 data slots, the
stream is held only until its level reads 8 and then sends three slots in
every four MTPs. When its level falls below 8 the LE arrived long before, so
the last 14 words leave as well, and the line takes about 270 MTPs.

Chunk tracker
-------------

The chunk length in bytes is ``ceil(SLICE_WIDTH * BPP / 128)``, with ``BPP`` in
sixteenths of a bit per pixel. A length under 16 is taken as 16. Each stream's
tracker counts the data bytes that its port sends after each LS. When the count
reaches the chunk length, that byte's ``port<p>_chunk_end`` bit is high and the
count starts again from 0. Only data bytes count. An LS sent at the port
clears the count, and so does each of two LS of a stream in one port word.
For example, with a chunk of 16 bytes and lines of an LS and two data slots, a
port word of LS, data, data and LS carries no chunk end, because no line
reaches 16 bytes.
``chunk_end`` on words of a stream that leave the port after the stream was
disabled is free.

Line length
-----------

A line is what a stream carries from an LS to its LE, the chunks of every
slice across one picture line. The control FIFO depth and the write staging
assume lines of at least 640 data bytes. A line of K slices carries K chunks of
``ceil(SLICE_WIDTH * BPP / 128)`` bytes each, so it stays at 640 bytes or
more when the picture width in pixels times the bits per pixel is at least
5,120 bits:

==============  =========================================
bits per pixel  narrowest picture width for 640-byte lines
==============  =========================================
6               854
8               640
10              512
12              427
16              320
==============  =========================================

For example, a 480-pixel head-up display at 8 bits per pixel sends lines of
480 bytes, which is under the minimum. Shorter lines are carried while the
region and the staging have room, and a control FIFO or staging overflow
breaks the stream and is counted, as described under `Control FIFO`_ and
`Write path`_.

Read latency
------------

A slot's request is its slot-table look-up. It reaches its port symbol in at
most six core cycles: table look-up, fill decision, tracker and assembly, skid
buffer and output register, with ``ready`` high. SRAM reads run ahead of the
schedule into the read-ahead buffers and are not on this path.

Port handshake
--------------

A port decides at the table look-up of each MTP's first group, a few cycles
before that MTP reaches the output, and sends the MTP if it is enabled
(``CTRL.PORT<p>_ENABLE``) then. ``port<p>_valid`` is high from the first word
of the first MTP that the port sends to the last word of the last one, and low
while the core is in reset. A word transfers on a cycle with ``valid`` and
``ready`` high. With ``ready`` low the word holds and the MTP pauses. A disable
that lands while ``ready`` holds an MTP's last words therefore still sends one
more MTP. A disable and an enable that both fall inside one MTP drop ``valid``
for a cycle at its end only if that look-up fell between them. With ``ready``
held high a port sends a word every cycle. The first word of a port that a
``CTRL`` write enables has ``valid`` high four ``core_clk`` cycles after the
core takes the enable bit, at most 10 cycles after the access phase starts and
before it ends.

A stalled port holds up to three assembled words, in the output register, the
skid buffer and the assembly register, and sends them in order when ``ready``
returns. These words are not changed by a later register write. A stream
that is moved to the other port during the stall can therefore still have
slots of its old line in up to three words of the old port.

Broken streams
--------------

A stream is marked broken on loss of alignment, a malformed slot, a buffer
overflow or a control FIFO overflow. ``BROKEN`` counts each change of an
enabled stream from running to broken, so a further fault while broken is not
counted again. A disabled stream is held broken, and its ``STATUS`` bit reads
1. A disable is not counted in ``BROKEN``. Enabling it lets it start at its next LS, which ``RESTART`` counts like any
restart. A broken stream drops its staging, its buffered words, its control
FIFO and its read-ahead buffer, and its slots carry STUFF. Upstream it ignores
every slot until an LS control slot arrives. At that LS it restarts: its region
starts empty at its base, the pacer's accumulator and the chunk tracker clear,
the LS becomes the first control FIFO entry, and ``RESTART`` counts it.

A restart is counted even when a later slot of the same group, or a loss of
alignment in that cycle, breaks the stream again. For example, a running
stream whose group holds data, a malformed slot, an LS and a malformed slot
adds 2 to ``MALFORMED``, 1 to ``BROKEN`` and 1 to ``RESTART``, and is broken
after the group. A broken stream whose group holds a malformed slot, an LS, a
malformed slot and data adds 1 to both ``BROKEN`` and ``RESTART``.

Throughput
==========

Upstream sustains 16 symbols per lane clock, four lanes of four, with none lost.
A port sends 16 symbols per core cycle while ``ready`` is high. The testbench's
sustained workload prints both figures (``lane_symbols_per_clock`` and
``port_symbols_per_cycle``), and both must be 16.

Upstream carries at most 63 x 4 data bytes per MTP of 16 lane clocks, 15.75
bytes a lane clock, which is 12.9 bytes a core cycle. The stream buffer writes
and reads 32 bytes a cycle each.

Registers and counters
======================

The registers are listed in *Terceira-MSTB interface*. The rules where requests
meet are these:

- Counters are 16 bits and saturate. A read returns the value at one core edge.
  A write of any value clears the counter, and the events of the same cycle
  (up to four for ``UNDERFLOW`` and ``MALFORMED``) become its new value. Events
  are registered once before they count, so a counter follows its event by a
  cycle.
- ``UP_ARM`` or ``PORT<p>_COMMIT`` written as 1 in the cycle that takes the
  previous change stays set and waits for the next change.
- Hardware reads only the active tables. The copy from pending to active takes
  all 64 entries in one cycle.
- A write to an RO address changes nothing and ends with ``apb_slverr`` = 1.
  The RO addresses are ``ID``, ``PARAMS``, ``STATUS``, the
  ``LEVEL`` and ``CHUNK`` of each stream below ``STREAMS``, and the active
  tables at 0x800 to 0xAFC, entry 0 included. The registers decide it in their
  answer cycle from the held address and write flag, as they decide the error
  of an unused address, so a write to an active table in the cycle of a copy
  leaves the copy as it is. Reads of these addresses answer without error.
- A write to a stream's parameters takes effect at once. Software changes
  ``RATE``, ``PACE``, ``DSC`` and ``STREAM_CTRL.port`` only while the stream is
  disabled.

OSD pass-through
================

The compositor's 257-bit bus passes through two ``core_clk`` stages with no
reset, ``osd_out`` being ``osd_in`` two cycles earlier. Its first stage sits
near the north pins and its second near the south pins.

Scan
====

Nine chains: four on ``core_clk`` of similar length, one on each lane clock,
one on ``pclk``. No chain mixes clocks or ends on a synchronizer's first stage.
``scan_in[8:0]`` and ``scan_out[8:0]`` exist in the RTL, with ``scan_out`` tied
low, and are stitched in the layout. The clock gates' test enable is
``scan_en``.
