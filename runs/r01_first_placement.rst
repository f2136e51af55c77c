==========================================
Run 1: first placement of the full design
==========================================

The full RTL at ``STREAMS`` = 2 (40,537 cells after synthesis, 13,444 flops)
went through synthesis, floorplan, power grid, scan swap, placement with
scan stitching and global route, at 4 threads. The floorplan came out at
2377.28 x 1830.56 um with 46.0% utilization, and the floorplan check passed
all 85 items.

Timing after placement, ideal clocks:

==========================  =========  ==================
group                       WNS (ns)   failing endpoints
==========================  =========  ==================
core_clk                    -3.740     236 (TNS -310.9)
asynchronous (recovery)     +0.412
crossings (max delay)       +2.745
pclk                        +6.923
rx_clk0 to rx_clk3          +7.11 to +7.59
==========================  =========  ==================

Worst slack per unit on core_clk:

====================================================  ========  =========
unit                                                  WNS (ns)  endpoints
====================================================  ========  =========
``u_read_side.gen_stream[0].u_filler``                -3.740    55
``u_write_side.gen_stream[0].u_control_fifo``         -3.030    42
``u_read_side.u_reader.ahead_q``                      -2.929    3
``u_read_side.gen_stream[0].u_pacer``                 -2.248    7
``u_write_side.gen_stream[1].u_packer``               -2.210    1
``u_read_side.gen_port[1].u_repacker``                -1.547    32
``u_registers.chunk_product_q``                       -0.361    2
====================================================  ========  =========

The worst path runs from the fill decision's read position back to itself
through about 30 cells, a third of them repeaters::

    u_filler.word_q[20] -> o22ai, o221ai, nor3, nand2, ... nand4_4, o21a_4,
    fanout buffer (20 loads), a2bb2oi, o21ai -> u_filler.word_q[28]
    arrival 14.809, required 11.068, slack -3.740

Global route overflowed by 15,100, 9,260 of it on met2, in the east strip
(the read side), the east halves of the north and south strips and the
bank 1 column corridor where it meets the row channel.

Diagnosis: the one-cycle loops of the read side (fill decision, read-ahead
selects, pacer trim) are too deep, and the control FIFO's pops travel from
the fillers in the east strip to the FIFO's head registers in the west strip
within one cycle. The read side's wide selects over the six-word read-ahead
buffers also load the east strip's routing.

Fix that followed: the read side's loops are restructured with the control
FIFO's read end moved beside the fillers, the write side's packer walk and
the register file's chunk product are pipelined, and the congestion is taken
up in the floorplan and placement settings.
