=======================
Terceira-MSTB interface
=======================

This document lists what is seen from outside the block: its ports, its
registers, and the outcome wherever two requests meet on one address or
resource. Behaviour is defined in *Terceira-MSTB specification*.

Ports
=====

================================  =====  =====  =============  ===================================
port                              dir    width  clock          function
================================  =====  =====  =============  ===================================
``core_clk``                      in     1                     core clock, 82.5 MHz
``core_rst_n``                    in     1      async          core reset, active low
``rx_clk<n>``                     in     1                     lane n recovered clock, 67.5 MHz
``rx_rst<n>_n``                   in     1      async          lane n reset, active low
``lane<n>_data``                  in     32     ``rx_clk<n>``  four symbols, symbol i in [8i+7:8i]
``lane<n>_k``                     in     4      ``rx_clk<n>``  K flag of each symbol
``lane<n>_valid``                 in     1      ``rx_clk<n>``  the four symbols are valid
``port<p>_data``                  out    128    ``core_clk``   sixteen symbols, symbol i in [8i+7:8i]
``port<p>_k``                     out    16     ``core_clk``   K flag of each symbol
``port<p>_chunk_end``             out    16     ``core_clk``   the symbol ends a DSC chunk
``port<p>_mtp_start``             out    1      ``core_clk``   the word holds slot 0 of an MTP
``port<p>_valid``                 out    1      ``core_clk``   the word is valid
``port<p>_ready``                 in     1      ``core_clk``   the transmit block takes the word
``osd_in``                        in     257    ``core_clk``   compositor bus in, north
``osd_out``                       out    257    ``core_clk``   compositor bus out, south
``pclk``                          in     1                     APB clock, 50 MHz
``presetn``                       in     1      async          APB reset, active low
``apb_addr``                      in     12     ``pclk``       byte address
``apb_sel``                       in     1      ``pclk``       select
``apb_enable``                    in     1      ``pclk``       access phase
``apb_write``                     in     1      ``pclk``       write
``apb_wdata``                     in     32     ``pclk``       write data
``apb_rdata``                     out    32     ``pclk``       read data
``apb_ready``                     out    1      ``pclk``       end of the access phase
``apb_slverr``                    out    1      ``pclk``       the transfer failed
``test_mode``                     in     1      static         scan test; 0 in operation
``scan_en``                       in     1      static         scan shift; 0 in operation
``scan_in``                       in     9      per chain      chain inputs
``scan_out``                      out    9      per chain      chain outputs
================================  =====  =====  =============  ===================================

Chains 0 to 3 are on ``core_clk``, chains 4 to 7 on ``rx_clk0`` to ``rx_clk3``,
and chain 8 on ``pclk``.

Lanes
-----

The lanes carry the upstream link as the specification's *Symbols and framing*
describes, scrambled. Symbols are taken on every ``rx_clk<n>`` edge with
``lane<n>_valid`` high, and never refused. They are lost only while the lane or
the core is in reset, or on an elastic buffer overflow, which drops alignment.

Downstream ports
----------------

Each port sends MTPs of 16 words continuously while it is enabled. A word moves
on a cycle with ``valid`` and ``ready`` both high. With ``ready`` low the word and
all its bits hold. ``valid`` falls at the first ``core_clk`` edge of a core reset,
and ``port<p>_data``, ``_k``, ``_chunk_end`` and ``_mtp_start`` change only on
``core_clk`` edges.

APB
---

The bridge is an APB3 slave on ``pclk``. Each transfer crosses into ``core_clk``
and back, so the access phase holds ``apb_ready`` low for several ``pclk``
cycles. Counted from the first cycle with ``apb_sel`` and ``apb_enable`` high
to the cycle with ``apb_ready`` high, at the nominal clocks, an access phase
lasts at most 10 cycles, and a ``DSC`` write, the slowest, at most 22. An access
that starts within 8 ``pclk`` cycles after ``presetn`` releases waits up to 10
cycles more (32 for a ``DSC`` write). ``apb_slverr`` is high for an address that no register uses, for a
write to a read-only address and for any transfer while the core is in reset. Registers are 32 bits and byte addresses
are multiples of 4. ``apb_ready`` is low while ``presetn`` is low.

Registers
=========

Global registers
----------------

=======  ==============  ====  ==================================================
address  name            type  fields
=======  ==============  ====  ==================================================
0x000    ``ID``          RO    0x4D535442
0x004    ``PARAMS``      RO    [3:0] ``STREAMS``, [25:16] ``REGION_WORDS``
0x008    ``CTRL``        RW    [0] ``PORT0_ENABLE``, [1] ``PORT1_ENABLE``
0x00C    ``CHANGE``      RW1S  [0] ``UP_ARM``, [1] ``PORT0_COMMIT``,
                               [2] ``PORT1_COMMIT``; each clears when taken
0x010    ``STATUS``      RO    [0] aligned, [7:4] lane valid, [11:8] lane in
                               reset, [21:16] stream broken
0x014    ``EB_PEAK``     PEAK  [4:0] lane 0, [12:8] lane 1, [20:16] lane 2,
                               [28:24] lane 3: largest elastic buffer fill in
                               words; new in 1.1
0x020    ``ALIGN_LOSS``  CNT   losses of alignment
0x024    ``MALFORMED``   CNT   malformed slots
0x028    ``ACT_SEEN``    CNT   ACT headers received while aligned
=======  ==============  ====  ==================================================

Stream registers
----------------

Stream s has a block at 0x100 + 0x40 * s, for s below ``STREAMS``.

======  =================  ====  ==============================================
offset  name               type  fields
======  =================  ====  ==============================================
0x00    ``STREAM_CTRL``    RW    [0] enable, [4] port
0x04    ``RATE``           RW    [15:0] payload slots per port MTP, 6.10
0x08    ``PACE``           RW    [9:0] ``PACE_LOW``, [25:16] ``PACE_HIGH``, words
                                 (software keeps ``PACE_LOW`` at or below
                                 ``PACE_HIGH``)
0x0C    ``DSC``            RW    [12:0] ``SLICE_WIDTH`` pixels, [25:16] ``BPP``
                                 in sixteenths of a bit
0x10    ``LEVEL``          RO    [9:0] words buffered, [21:16] control FIFO entries
                                 as the write side counts them, which sees pops up
                                 to three cycles late
0x14    ``OVERFLOW``       CNT   words dropped on a full region or staging
0x18    ``UNDERFLOW``      CNT   slots stuffed inside a line with payload left
0x1C    ``BROKEN``         CNT   times the stream was marked broken
0x20    ``RESTART``        CNT   restarts at LS
0x24    ``CTRL_OVERFLOW``  CNT   control slots that found the FIFO full
0x28    ``CHUNK``          RO    [15:0] chunk length in bytes
======  =================  ====  ==============================================

Slot tables
-----------

=============  ====  ===========================================================
address        type  table
=============  ====  ===========================================================
0x400 - 0x4FC  RW    upstream, pending copy: entry t at 0x400 + 4t
0x500 - 0x5FC  RW    port 0, pending copy
0x600 - 0x6FC  RW    port 1, pending copy
0x800 - 0x8FC  RO    upstream, active copy
0x900 - 0x9FC  RO    port 0, active copy
0xA00 - 0xAFC  RO    port 1, active copy
=============  ====  ===========================================================

Each entry is [2:0] stream and [3] enable. Entry 0 of each table is read and
written like the others and ignored by the hardware.

Types: RO reads only. A write to an RO address changes nothing and answers
with ``apb_slverr``. The RO addresses are ``ID``, ``PARAMS``, ``STATUS``, each
stream's ``LEVEL`` and ``CHUNK``, and the three active tables, entry 0
included. Release 1.3 and earlier ignored such a write without error.
Release 1.3.1 added the error in the metal layers, and from release 1.4 it is
part of the RTL. RW reads back what was written. RW1S sets the bits written
as 1. CNT is a counter that a write clears. PEAK holds the largest value seen,
and a write of any data clears it.
Unused bits read 0. Stream blocks at or above ``STREAMS`` and all other unused
addresses read 0 and answer with ``apb_slverr``.

Reset values
------------

Every register, table and counter resets to 0 on ``core_rst_n``, except
``CHUNK``, which reads 16 (the shortest chunk) while ``DSC`` is 0, and the
``STATUS`` broken bits, which read 1 for disabled streams. ``presetn`` resets
none of them.

Requests that meet
==================

===============================================  =================================================
case                                             outcome
===============================================  =================================================
APB write to a pending table in the cycle that   the new active table holds the value from
copies it to the active one                      before the write; the write stays pending
APB write to an active table                     changes nothing and answers with
                                                 ``apb_slverr``, as for every RO address
APB write to an active table in the cycle that   the copy is made; the write changes nothing
copies the pending table to it                   and answers with ``apb_slverr``
counter read while it counts                     the value at one core edge, no tear
counter clear in a cycle with events             the counter takes that cycle's event count
``EB_PEAK`` write in a cycle with a new peak     each field takes that cycle's fill, so the
                                                 new peak is kept
``EB_PEAK`` read while a fill changes            the value at one core edge, no tear
``UP_ARM`` set in the MTP that carries ACT       taken if the write reaches the core before
                                                 the header; otherwise waits for the next ACT
``PORT<p>_COMMIT`` set mid-MTP                   ACT in the port's next MTP header; the bit
                                                 clears when the new table is taken
two streams of one port need one bank            the stream with the fewer read-ahead bytes
                                                 first, then the lower number
two streams complete words for one bank          the stream with more words waiting first,
                                                 then the lower number
both ports read one bank                         never in one cycle: the banks swap ports
                                                 every cycle
a stream named in both port tables               only the port in ``STREAM_CTRL.port`` sends it
``core_rst_n`` asserts during an APB transfer    the transfer completes, with its own answer if
                                                 the registers formed it before the reset
                                                 asserted, else with ``apb_slverr``, read data 0
                                                 and no write. It never returns data from a
                                                 register that the reset was clearing.
``STREAM_CTRL.port`` changed while a port has    the old port sends only the words that it
``ready`` low                                    assembled before the change, and the new
                                                 port starts the stream at its restarting LS
access in the first cycle after ``core_rst_n``   the transfer completes normally if the core's
releases                                         synchronized reset has released by the time the
                                                 request arrives, else with ``apb_slverr``
access in the first cycle after ``presetn``      taken normally
releases
write to an RO address in the first cycle after  answers with ``apb_slverr`` and changes
``core_rst_n`` releases                          nothing, whether the core's synchronized reset
                                                 has released by the time the request arrives
                                                 or not
write to an RO address in the first cycle after  taken normally, as any access then; it
``presetn`` releases                             answers with ``apb_slverr`` and changes nothing
lane symbols at the first two ``rx_clk<n>``       not written, as in reset; the lanes realign
edges after ``rx_rst<n>_n`` releases             on the next SR after them
``EB_PEAK`` read in the first cycle after        the peaks from before the reset, or larger
``rx_rst<n>_n`` or ``presetn`` releases
``EB_PEAK`` read in the first cycle after        as for any access after ``core_rst_n``; if it
``core_rst_n`` releases                          completes, the fills since the release, which
                                                 are 0 with the lanes idle
``ready`` in the first cycle after               ignored while ``valid`` is low; the first word
``core_rst_n`` releases                          after enabling a port is an MTP start
===============================================  =================================================
