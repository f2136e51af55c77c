=========================
Terceira-MSTB integration
=========================

Terceira-MSTB (``mstb``) is a flat sky130hd block in the hub's two-port
DisplayPort MST path, 2403.04 x 1849.60 um. The four lane PHYs abut its west
edge, the two transmit blocks its east edge, and the APB interconnect its north
edge. The compositor's 257-bit on-screen-display bus enters on the north edge
and leaves on the south edge, with two of its pipeline stages inside our
outline. The constraints are ``constraints/mstb_func.sdc`` for operation and
``constraints/mstb_shift.sdc`` for scan shift.

Release 1.2 is a new layout of the block with release 1.1's function, the
``EB_PEAK`` register included (see *Terceira-MSTB interface*). Its ports,
pins, pin order and outline are those of releases 1.0 and 1.1, which the
sign-off configuration compares with a footprint written from 1.0's final
layout, so it replaces 1.1 in the hub's floorplan unchanged. Release 1.3
keeps that function and footprint and adds spare cells (*Spare cells*). It
is released with one miss, its global route overflow aim, and 1.2 stays
the last release signed off without a miss. Release 1.4 is a new layout on
the same footprint, with a ``core_clk`` distribution of our own design, a
trunk of inverters from the pin to 19 taps (*Terceira-MSTB floorplan*,
*Clock trees*), 340 groups of spare cells (*Spare cells*), and one change of
function: a write to a read-only register address answers with
``apb_slverr`` (*Terceira-MSTB interface*, *Registers*). Release 1.5 is
again a new layout on the footprint, with seven functional repairs and a
``core_clk`` tree built to a band just under the 3.5 ns of the transmit
blocks (*Terceira-MSTB release history*, *Release 1.5*). Release 1.6,
again a new layout on the footprint, completes the pacing repair of 1.5
(*Terceira-MSTB release history*, *Release 1.6*). The figures below
come from run 30, the release run of 1.6, whose sign-off found the ports,
pins, pin order and outline unchanged against the footprint.

Neighbours and pins
===================

Each neighbour should stand against the edge that carries its pins, so that the
loads under *Drivers and loads* hold. Positions are in um from the lower left
corner of the block, as the final layout of run 30 gives them (the same as
releases 1.0 to 1.5).

.. list-table::
   :header-rows: 1
   :widths: 7 16 30 6 10 31

   * - edge
     - neighbour
     - ports
     - pins
     - layer
     - position
   * - west
     - lane PHYs
     - ``rx_clk<n>``, ``rx_rst<n>_n``, ``lane<n>_data``, ``lane<n>_k``,
       ``lane<n>_valid``
     - 156
     - met3
     - y = 639 to 1835, a band of 39 pins per lane, lane 0 at the top
   * - west
     - test controller
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 8
     - met3
     - each chain's pair just below its lane's band
   * - east
     - transmit blocks
     - ``port0_*``, ``port1_*``
     - 326
     - met3
     - y = 731 to 1609, the two ports interleaved
   * - north
     - APB interconnect
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - met2, met4
     - x = 862 to 1454, with ``pclk`` on met4 at x = 1117, and the eight
       unread APB inputs at the two corners
   * - north
     - hub PLL and reset controller
     - ``core_clk``, ``core_rst_n``
     - 2
     - met2
     - ``core_clk`` at x = 1313, ``core_rst_n`` at x = 38
   * - north
     - compositor
     - ``osd_in``
     - 257
     - met2, met4
     - x = 1060 to 1260, over the corridor between the banks (from
       release 1.4 the corridor runs from 1061 to 1247)
   * - north
     - test controller
     - ``scan_in[8]``, ``scan_out[8]``
     - 2
     - met2
     - ``scan_in[8]`` at x = 2, ``scan_out[8]`` at x = 996
   * - south
     - compositor
     - ``osd_out``
     - 257
     - met2, met4
     - each bit straight below its ``osd_in`` bit, on the same layer
   * - south
     - test controller
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - met2, met4
     - ``scan_in[0]`` at the west corner and ``scan_in[3:1]`` at the east
       corner, ``scan_out[3:0]`` at x = 946 to 958, ``scan_en`` on met4 at
       x = 1185, ``test_mode`` at x = 40

That is 1,101 signal pins. Each is a rectangle at the die edge, 0.8 x 0.3 um on
met3, 0.14 x 0.485 um on met2 and 0.3 x 0.8 um on met4, and the LEF gives its
exact place. The GDS carries the pin shapes on the drawing datatype too, so a
top-level wire that ends on a pin ends on metal.

Clocks
======

The six clocks are asynchronous to each other. Every signal that crosses
between them is synchronized inside the block, and each crossing is bounded at
6.0 ns from launch to capture, clock latency aside. The hub needs no clock
groups or false paths between our clocks.

=============  =========  ==========  ============  =========  ========
clock          frequency  SDC period  setup margin  insertion  skew
=============  =========  ==========  ============  =========  ========
``core_clk``   82.5 MHz   12.121 ns   0.364 ns      3.5 ns     0.6 ns
``rx_clk0-3``  67.5 MHz   14.814 ns   0.445 ns      3.0 ns     0.5 ns
``pclk``       50 MHz     20.0 ns     0.6 ns        not set    not set
=============  =========  ==========  ============  =========  ========

Hold uncertainty is 50 ps on every clock. Insertion and skew are upper limits
at the slow corner. The lane clocks carry the host's 0.5% down-spread. That
only lengthens their period, so the nominal 67.5 MHz is the timed case.

The trees as built are given below, on the routed layout of run 30, in ns.
Insertion is the latest arrival at a register or SRAM clock pin after the
clock pin, and skew is the latest less the earliest, both with the
constraints' 5% derate. The mean is sign-off's
mean arrival at the clock's registers, from which the port budgets count.
The ``core_clk`` sinks are 12,160 registers and the 16 SRAM clock pins.

============  ======  =========  =====  =====  =========  =====  =====
clock         sinks   insertion  skew   mean   insertion  skew   mean
                      at ss      at ss  at ss  at ff      at ff  at ff
============  ======  =========  =====  =====  =========  =====  =====
``core_clk``  12,176  3.456      0.298  3.152  1.319      0.152  1.186
``rx_clk0``   643     1.707      0.090  1.576  0.644      0.040  0.594
``rx_clk1``   643     1.645      0.104  1.509  0.634      0.057  0.567
``rx_clk2``   643     1.567      0.113  1.430  0.603      0.060  0.537
``rx_clk3``   643     1.664      0.093  1.524  0.630      0.048  0.570
``pclk``      82      0.694      0.015  0.651  0.280      0.005  0.264
============  ======  =========  =====  =====  =========  =====  =====

All of these figures are on the sign-off's extraction of the layout, which
the clock report reads.

The specification gives ``core_clk`` the same 3.5 ns insertion as the transmit
blocks, so that the hub can feed our pin and theirs from balanced points of its
tree and both sides' port registers see about the same edge. Our tree is built
to a band of 3.40 to 3.50 ns for its latest register at ss (*Terceira-MSTB
floorplan*, *Insertion band*), and run 30 gave 3.456 ns. Fed from balanced
points, our port outputs then keep the budgets as the hub has them, and any
difference between the transmit blocks' mean arrival and ours (3.152 ns at ss,
1.186 ns at ff, run 30) adds setup margin and takes hold margin on our port
outputs, or the reverse, as it falls. The hub can time the port paths at the
top with both arrivals. The same holds for ``osd_in`` and ``osd_out`` against
the compositor's stages.

The lane trees need not match anything in the PHYs, because the lane window
counts from our ``rx_clk<n>`` pin (see *Port timing*). ``pclk`` has no
insertion target, and the APB budgets count from its mean arrival.

Resets
======

``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n`` and ``presetn`` are active low
and may change at any time. Each asserts at once inside the block and releases
through a two-stage reset synchronizer on its own clock, so the hub needs no
release timing, but a release takes effect only while that clock runs. Their
delay from the pin is bounded at 6.0 ns, and they have no hold check. What a
reset of one domain does to the others is given in the specification's
*Resets* section.

The block needs no order between its resets, and each may be asserted alone
while the others run. From power-up we expect every reset to be held until the
clocks run and then released in any order. Software's first access should come
after both ``presetn`` and ``core_rst_n`` are released, because a transfer
while the core is in reset completes with ``apb_slverr``. The bridge also
starts no transfer for 8 ``pclk`` cycles after ``presetn`` releases, and an
access in that time waits in its access phase. The lanes align at the first SR
after all four have left reset, and an enabled stream starts at its next LS.

Port timing
===========

Every budget except the lanes' counts from the mean arrival of the clock at our
registers, because the hub balances ``core_clk`` and ``pclk`` across blocks. An
input's delay is how late after that edge the data reach our pin. An output's
delay is the part of the cycle that the neighbour keeps after our pin. For
example, ``port0_data`` must reach its pin 12.121 - 0.364 - 5.5 = 6.26 ns
after the mean ``core_clk`` arrival.

====================================================================  =============  ==========  ======
ports                                                                 clock          input       output
====================================================================  =============  ==========  ======
``lane<n>_data``, ``lane<n>_k``, ``lane<n>_valid``                    ``rx_clk<n>``  1.0 to 6.0
``port<p>_ready``                                                     ``core_clk``   5.0
``port<p>_data``, ``_k``, ``_chunk_end``, ``_mtp_start``, ``_valid``  ``core_clk``               5.5
``osd_in``                                                            ``core_clk``   6.5
``osd_out``                                                           ``core_clk``               6.0
``apb_*``                                                             ``pclk``       9.0         9.0
====================================================================  =============  ==========  ======

Times are in ns, and every minimum is 0 but the lanes'. The PHY forwards
``rx_clk<n>`` with its data, so the lane window counts from the edge at our
``rx_clk<n>`` pin. We keep the lane trees short and pad the lane inputs so that
data arriving 1.0 ns after that edge still holds at the first register.

The scan ports are idle in operation. ``scan_in`` must stay still, and
``scan_out`` is not meant to be sampled. ``test_mode`` and ``scan_en`` must
be 0.

Drivers and loads
=================

The SDC gives every input a driving cell and every port a load. A neighbour
that abuts our edge is taken to drive through a 4x buffer and to load our
outputs with one input pin and about 50 um of route. Nets from the hub's reset,
test and APB logic cross more of the hub, so they are taken as weaker and
longer.

======================================  =========================  ========  =====
ports                                   source or sink             driver    load
======================================  =========================  ========  =====
``core_clk``, ``pclk``                  hub clock tree             clkbuf_8  10 fF
``rx_clk<n>``                           lane PHY, forwarded clock  clkbuf_8  10 fF
``lane<n>_*``                           lane PHY output registers  buf_4     10 fF
``port<p>_ready``, ``port<p>_*`` out    transmit block             buf_4     10 fF
``osd_in``, ``osd_out``                 compositor stages          buf_4     10 fF
``apb_*``                               APB interconnect           buf_2     20 fF
resets                                  hub reset controller       buf_2     20 fF
``test_mode``, ``scan_en``, ``scan_*``  test controller            buf_2     20 fF
======================================  =========================  ========  =====

Clocks get an 8x clock buffer, the strongest drive that sign-off allows at a
port, since each hub tree ends in one at our pin. If a neighbour drives weaker
or loads more than this, the port budgets above no longer hold and the block
must be timed again.

OSD pass-through
================

``osd_out`` is ``osd_in`` two ``core_clk`` cycles earlier, and the
compositor's latency budget counts those two cycles. The bus passes through
two stages of 257 registers with no reset, so it keeps flowing through a core
reset. The first stage stands beside the ``osd_in`` pins and the second beside
the ``osd_out`` pins, and the bits run from one to the other down the corridor
between the banks within one cycle. The compositor's stages on either side
therefore see a short route, within the budgets under *Port timing*.

Scan
====

In shift every clock runs at 20 MHz (50 ns, 1.5 ns setup margin), with
``test_mode`` = 1 and ``scan_en`` = 1. Each reset then reaches every register
of its domain directly, bypassing its synchronizer, so the tester holds the
resets high during shift. There are nine chains (run 30):

=====  ============  =========  =====
chain  clock         registers  edge
=====  ============  =========  =====
0      ``core_clk``  3,053      south
1      ``core_clk``  3,039      south
2      ``core_clk``  3,036      south
3      ``core_clk``  3,032      south
4      ``rx_clk0``   643        west
5      ``rx_clk1``   643        west
6      ``rx_clk2``   643        west
7      ``rx_clk3``   643        west
8      ``pclk``      82         north
=====  ============  =========  =====

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the chains hold every
one of the 14,814 registers, the spare flops apart (340 in run 30, 120 in
release 1.3). The chains follow each clock's tree, leaf by leaf, so the
order of the registers along a chain changes with every new layout. Filling
the longest chain takes 3,053 shifts, or 152.65 us at 20 MHz. ``scan_in``
and ``scan_out`` each get 20 ns of the 50 ns cycle outside the block,
counted from the mean arrival of the chain's clock. The functional budgets
keep the values above.

Spare cells
===========

The base layers hold 340 groups of spare cells from release 1.4 (release
1.3: 60 groups of twelve) so that a later functional fix can be made in the
metal layers alone. The groups stand where the registers are, so that every
register has two groups within 100 um in a straight line from its centre,
a group's distance being that of its farthest cell. That is 140 um of
routed wire, the most that a drive-1 register output takes on at ss before
its slew passes 0.75 ns (*Terceira-MSTB floorplan*, *Spare cells*). On the
layout of run 30, placed on placer seed 7, the second-nearest group lies
within 100 um of every register, at most 98.2 um away
(``u_write_side.u_demapper.data_last_q[79]``). A register has a median of four groups
within reach. Each group holds ten
cells, one of each kind:

==========  =============================  =========  ===================  =======================
kind        cell                           per group  inputs tied to       output
==========  =============================  =========  ===================  =======================
``nand2``   ``sky130_fd_sc_hd__nand2_2``   1          high                 low
``nor2``    ``sky130_fd_sc_hd__nor2_2``    1          high                 low
``inv``     ``sky130_fd_sc_hd__inv_2``     1          high                 low
``buf``     ``sky130_fd_sc_hd__buf_2``     1          high                 high
``mux2``    ``sky130_fd_sc_hd__mux2_2``    1          high (``A1``)        high
``a21oi``   ``sky130_fd_sc_hd__a21oi_2``   1          high                 low
``o21ai``   ``sky130_fd_sc_hd__o21ai_2``   1          high                 low
``xor2``    ``sky130_fd_sc_hd__xor2_2``    1          high                 low
``sdfrtp``  ``sky130_fd_sc_hd__sdfrtp_1``  1          low, reset asserted  ``Q`` low
``tie``     ``sky130_fd_sc_hd__conb_1``    1                               ``HI`` high, ``LO`` low
==========  =============================  =========  ===================  =======================

On the placement of run 30 the groups stand as follows, with the registers
of each region (a corridor is the space between two SRAM columns, the
second one between the banks, and the channel runs between the SRAM rows):

=======================  ======  =========
region                   groups  registers
=======================  ======  =========
west strip               62      3,637
east strip               84      4,314
south row                65      2,801
north row                67      3,644
corridor 1, x = 621 um   15      137
corridor 2, x = 1154 um  21      137
corridor 3, x = 1687 um  16      139
channel                  10      5
=======================  ======  =========

The cells of group NNN are named ``spare_gNNN_<kind>_<i>`` and
``spare_gNNN_tie``, and their input nets ``spare_gNNN_high`` and
``spare_gNNN_low``, so a query on ``spare_g*`` finds them all. Outputs are
left open. The flops have every input (``CLK``, ``D``, ``SCD``, ``SCE``,
``RESET_B``) on the low net, so they are held in reset at 0, are no clock
sink and belong to no scan chain. ``make spares`` writes the list of groups
with their middles and regions, and for each unit the distance to its
registers' second-nearest group and the groups that they have in reach, to
``build/flow/reports/spares.txt``.

A metal-only change connects a spare as follows. The change script lifts
the cell's ``dont_touch``, disconnects the inputs that it needs from the
group's tie net, and connects them and the output to the nets of the fix;
inputs that the fix does not use stay tied. A spare flop takes its clock
from the nearest leaf buffer of its domain's tree, and its reset from the
domain's reset net, or the group's high net for a register without reset.
It stays off the scan chains, since a chain can't be restitched without
new cells. A gate that reads a register of the base layers comes from one
of the two groups nearest to that register, so that the register's new
wire stays within reach. The other gates drive only wire of their own and
may come from farther groups: each kind drives 150 um of wire at ss in the
time that the floorplan document gives (*Terceira-MSTB floorplan*, *Spare
cells*). The fix must be signed off with ``[frozen]`` holding the base
layers.

Release 1.3.1 made the first such change on release 1.3's layout (see
*Terceira-MSTB release history*, *Release 1.3.1*). Release 1.4 holds that
change in its RTL and is a new layout, so every spare of it is free.

Power
=====

The block's supply pins are 34 ``VDD`` and 34 ``VSS`` straps on met5, 1.6 um
wide, running east-west from 10.12 um inside the west edge to 10.12 um inside
the east edge (x = 10.12 to 2392.92 um). Most of them form pairs, ``VSS``
3.4 um above ``VDD``, every 54.4 um, and a few lie on the SRAMs' rings in place
of regular straps of their net. Nothing lies above met5, so
the hub's grid can meet a strap only at its two ends, and every strap must be
fed at both ends. The 136 feed points, on each strap's centre line at
x = 10.92 and 2392.12 um, are listed in ``signoff/power_sources.toml``, which
is generated from the final layout.

Our static IR analysis puts ideal supplies at exactly those points, so the drop
that it reports is the block's own, from the strap ends to the cells. The hub's
drop from its supply to the strap ends adds to it, and the two together must
stay within the specification's 3% per rail (54 mV of 1.80 V). That leaves the
hub the last column:

====  =================  ============================  =================
rail  our drop (run 30)  worst place                   left for the hub
====  =================  ============================  =================
VDD   2.05% (36.8 mV)    ``u_sram_b0_c1`` (853, 1322)  0.95% (17.2 mV)
VSS   2.04% (36.6 mV)    ``u_sram_b1_c2`` (1455, 522)  0.96% (17.4 mV)
====  =================  ============================  =================

The analysis uses the power of the testbench's sustained workload at tt,
170.2 mW or about 95 mA on each rail (run 30; 170.8 mW in release 1.5, run 28). That total counts the SRAMs more heavily than the specification does.
Each SRAM drew about 4.58 mW from its Liberty view at the workload, and the
sign-off configuration adds 8 mW to every SRAM instance on top of that
(``power.macro_mw``). Each SRAM therefore counted about 12.6 mW, and the eight
together 100.6 mW, where the specification asks for 8 mW per SRAM. Both drops
are pessimistic against the specification's figure, and they are estimates,
because the SRAM power rests on a typical-only model and a set figure. The drop
lies mostly along the met5 straps and is largest at the SRAMs in the middle of
the die, which draw their current over 1.2 mm of strap from either end.

The two ways of counting give these totals at the workload (run 30, tt):

=============================  ===========  ================  ========
count                          other cells  eight SRAMs       total
=============================  ===========  ================  ========
the specification, 8 mW each   69.63 mW     64.00 mW          133.63 mW
the IR analysis                69.63 mW     100.62 mW         170.25 mW
=============================  ===========  ================  ========

The hub's power budget should take 133.6 mW. The 170.2 mW of the IR analysis
adds the SRAMs' own Liberty power (36.6 mW for the eight) to the
specification's 8 mW each, and serves only to keep the drop on the safe side.
In release 1.1 (run 15) the same counts gave 136.8 and 173.5 mW, in
release 1.2 (run 16) 133.2 and 169.8 mW, in release 1.3 (run 20) 132.5
and 169.1 mW, in release 1.4 (run 26) 133.4 and 170.0 mW, and in release
1.5 (run 28) 134.1 and 170.8 mW. The clock trees took 25.0 mW in 1.1,
19.7 mW in 1.2, 19.4 mW in 1.3, 20.3 mW in 1.4 (run 26), 20.9 mW in 1.5
(run 28) and 20.9 mW in 1.6 (run 30).

Limits of the function
======================

The specification keeps these limits, and the hub's traffic and software must
stay within them:

===========================  ======================================  ============================
limit                        value                                   specification section
===========================  ======================================  ============================
line length of a stream      at least 640 data bytes                 *Line length*
streams carried              2 (``STREAMS``), 8 KB of buffer each    *Parameters*
lane skew                    at most 8 symbols                       *Depth*
lane clocks                  one transmitter's, with one frequency   *Clocks, resets and modes*
                             and down-spread, in any phase
stream parameter changes     only while the stream is disabled       *Registers and counters*
SR headers                   at most one MTP header in two carries   *Alignment and deskew*
                             SR
===========================  ======================================  ============================

The *Line length* section tables the narrowest picture width for each number
of bits per pixel, such as 640 pixels at 8 bits per pixel. A 480-pixel display
at that depth sends lines under the minimum. What happens to shorter lines is
given in the same section.

Hand-off views
==============

``make views`` writes the views into ``views/`` in the layout folder,
``build/flow``. The netlists and the SPEF files are not written by the flow:
they are the sign-off run's own export of the DEF that it judged and its own
extraction, copied from its folder, and the timing models and the SDC are
written on those SPEF files. The other views are made from the final
database of the same layout, so they all describe the same block. A view is
written again only when the content of its inputs changes, a new sign-off
run included.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
     - corner
   * - ``mstb.gds``
     - layout, top cell ``mstb``, 2403.0 x 1849.6 um
     - copy of the flow's final GDS, the file that sign-off read
     - all
   * - ``mstb.v``
     - routed netlist without fill cells, taps or supply pins
     - the sign-off run's netlist of the final DEF (``layout/final.v``)
     - all
   * - ``mstb.pg.v``
     - the same netlist with the supply pins ``VDD`` and ``VSS`` on every
       cell, the SRAMs' ``vccd1`` and ``vssd1`` among them
     - the sign-off run's ``layout/final.pg.v``
     - all
   * - ``mstb.lef``
     - abstract with the 1,101 signal pins, the supply straps and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
     - all
   * - ``mstb_ss_100C_1v60.lib``
     - timing model, one cell ``mstb``
     - ``write_timing_model`` on the sign-off run's ss SPEF
     - ss, 1.60 V, 100 C
   * - ``mstb_tt_025C_1v80.lib``
     - timing model, one cell ``mstb``
     - the same on the tt SPEF
     - tt, 1.80 V, 25 C
   * - ``mstb_ff_n40C_1v95.lib``
     - timing model, one cell ``mstb``
     - the same on the ff SPEF
     - ff, 1.95 V, -40 C
   * - ``mstb_shift_ss_100C_1v60.lib``
     - timing model for scan shift, one cell ``mstb``
     - ``write_timing_model`` with the shift constraints, on the ss SPEF
     - ss, 1.60 V, 100 C
   * - ``mstb_shift_ff_n40C_1v95.lib``
     - timing model for scan shift, one cell ``mstb``
     - the same on the ff SPEF
     - ff, 1.95 V, -40 C
   * - ``mstb_<corner>.spef``
     - parasitics of every routed net, named as in ``mstb.v``
     - the sign-off run's extraction (``parasitics/<corner>.spef``)
     - each of the three
   * - ``mstb_func.sdc``
     - constraints for operation
     - ``write_sdc`` after reading ``constraints/mstb_func.sdc`` on the routed
       block
     - all
   * - ``mstb_shift.sdc``
     - constraints for scan shift
     - ``write_sdc`` after reading ``constraints/mstb_shift.sdc`` on the
       routed block
     - all

``mstb.v`` has no supply pins, so it serves timing and simulation, and
``mstb.pg.v`` serves power-aware work and the hub's LVS against the GDS.

Timing models
-------------

Each corner's model is written in a session of its own, with only that
corner's cell library loaded. With several corners in one session the fast
model would take the slow clock-to-output delays and hide hold misses at the
top. The models are also written from a copy of the functional SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` would otherwise add
the clock port's driving cell to every arc. The top times the real driver of
each clock itself.

The arcs count from the clock port, so they include our clock trees. They hold
no on-chip variation, and a top that derates every cell by 5% early and late,
as our sign-off does, gets the block's own figures. On run 3's layout, where
the views were first checked, the ss model gave ``port0_valid`` 4.16 ns after
``core_clk`` with 10 fF of load, and 4.16 x 1.05 = 4.37 ns is what the
netlist and SPEF gave with our SDC. The table gives clock-to-output delays
with 10 fF of load from the views of run 7. Every one of the 624 arcs is
slower at ss than at tt, and at tt than at ff.

=================  ============  ============  ============
output             ss (ns)       tt (ns)       ff (ns)
=================  ============  ============  ============
``port0_valid``    4.35          2.33          1.53
``osd_out[0]``     3.82          2.08          1.38
``apb_rdata[0]``   1.78          0.93          0.59
=================  ============  ============  ============

The func models cover operation. ``test_mode`` and ``scan_en`` are held at 0
and have no arcs, and neither have ``apb_addr[1:0]`` and ``apb_wdata[31:26]``,
which the block does not read. The resets and ``scan_in`` have setup arcs but
no hold arcs, since their hold check is a false path. ``write_timing_model``
leaves out exceptions given with ``-to``, so the 6.0 ns bound on ``scan_out``
is missing from the models and ``scan_out`` has ordinary clock-to-output arcs.

The shift models let the hub time its scan chains through the block. They are
written in the same way from a copy of the shift SDC without its
``set_driving_cell`` lines, at ss and ff, and each reads the SPEF that its
corner's func session extracted, so both models of a corner rest on the same
parasitics. Each ``scan_in[n]`` has setup and hold arcs to the clock of chain
n (``core_clk`` for chains 0 to 3, ``rx_clk0`` to ``rx_clk3`` for 4 to 7 and
``pclk`` for 8), and each ``scan_out[n]`` a clock-to-output arc from the same
clock. The resets, ``test_mode`` and ``scan_en`` are held at 1 in shift and
have no arcs. On the layout of runs 11 to 13 the other arcs agreed with those
of the func model at the same corner to within a few ps, since an arc does not
depend on the clock period.

A Liberty model holds no clock period, so the 20 MHz shift clocks are set by
the hub's own SDC. The minimum period that each clock pin carries comes from
the block's internal paths with the setup uncertainty of the mode. In shift
that uncertainty is 1.5 ns rather than 3% of the period, so the minimum periods
of the shift models are longer than those of the func models by about the
difference, and still far below 50 ns. As in the func models, the arcs count
from the clock pin, so the ``scan_in`` hold arcs include the insertion of our
trees.

Constraints
-----------

The SDC files in ``constraints/`` source ``/opt/signoff/sdc.tcl``, a helper of
our sign-off tool that finds the register nearest the mean clock arrival for
the port budgets. An integrator does not have it, so the hand-off copies are
written out by ``write_sdc`` after the originals were read on the routed block
with the ss and ff parasitics. They need no other file. Each budget that counts
from the mean arrival names the chosen register's clock pin with
``-reference_pin``. That pin exists only in ``mstb.v``, so these files time the
block from its netlist and SPEF. At the top, where the block is the Liberty
model, the top's own SDC constrains its ports.

The copies list every port on a line of its own, and their driving cells name
no library, so one file serves at every corner. With the same netlist and
SPEF they give the same worst slack for every clock as the originals, to
within 1 ps at ss and at ff.

Abstract
--------

The abstract obstructs the whole outline on li1 and met1 to met5, so no
top-level wire crosses the block. The signal pins lie on the edges and layers
given under *Neighbours and pins*. Each carries the antenna areas of the routed
layout, except the eight unread APB inputs, which drive no gate. The supply
straps and where they must be fed are given under *Power*.

What the views leave out
========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - left out
     - what it means at the top
   * - SRAM timing at ss and ff
     - The SRAM has only a typical Liberty view, which stands in at every
       corner, as it does in our flow, where its own delays get 10% derate
       each way. Every port starts or ends at a register, so no port arc passes
       through an SRAM, but the minimum ``core_clk`` period of each model
       includes the SRAM read paths. That period and every other figure
       through an SRAM are estimates.
   * - the shift mode at tt
     - From release 1.1 the hand-off holds shift models at ss and ff (see
       *Timing models*). At tt, shift is timed at the top from ``mstb.v``, the
       SPEF and ``mstb_shift.sdc``.
   * - on-chip variation
     - The models hold none. A top that derates every cell by 5% early and
       late, as our sign-off does, gets the block's own figures (see *Timing
       models*).
   * - metal fill and density
     - The layout has no metal fill. The block's DRC (run 30) ran the kit's
       KLayout rules for the front end, the back end and off-grid shapes, 236
       rules in all, and not the density rules. The hub must add fill over
       our outline and check density on the merged layout. Our SPEF has no
       fill in it.
   * - the SRAMs' insides
     - DRC and LVS took the kit's SRAM as a black box.
   * - room for later changes
     - The side strips have little spare routing capacity (see *Later
       changes in the side strips*).

Later changes in the side strips
--------------------------------

The side strips carry their buses with little room to spare in the global
router's adjusted capacity, the tracks that it counts after holding back a
share of each layer for the detailed router. Run 8 counted 438 nets across
the middle of the west strip against about 395 adjusted vertical tracks, 593
across the east strip against about 590, and 425 across the south strip
against about 330 horizontal tracks in the gcell column of a met4 strap pair.
After the clock tree the global route of run 11 exceeded the adjusted
capacity by 971 tracks (1,415 after the timing repairs), nearly all in these
strips, and by none of the real tracks. Release 1.2 exceeded it by 4,674
tracks (5,395 after the repairs, run 16). The first build of 1.3 exceeded
it by 4,314 (4,558 after the repairs, run 19), two thirds of it horizontal
in the south row under the bank 0 SRAMs, and release 1.3 by 3,062 (3,654
after the repairs, run 20), 867 of it in the south row and 1,798 vertical
in the east strip (*Terceira-MSTB floorplan*, *The south row*),
release 1.4 by 1,077 (3,844 after the repairs, run 26), release 1.5 by
1,387 (5,309 after the repairs, run 28), and release 1.6 by 861 (3,861
after the repairs, run 30).
The detailed router finishes on the tracks that were held back, with no
violation left, and DRC is clean. Counting real tracks, the west cut has about
550 for its 438 nets and the east cut about 830 for its 593, and the detailed
router needs part of the difference to reach the cell pins.

A metal-only change in the side strips should therefore expect its new wires
to take real tracks beyond the adjusted capacity, and the global router will
report more overflow there. Keep such a change to a few nets, because the west
strip has about 110 real vertical tracks left across its middle, and fewer once
pin access is counted. Such a change rewires spare cells (see *Spare cells*)
or cells that are already placed. Route the changed nets again with the detailed router and
check the result as a new layout, with the router's violations, DRC, LVS,
antennas and timing on newly extracted parasitics.

Hand-off set
============

``make handoff`` gathers what the hub takes into one folder, ``handoff/`` in
the layout folder (``build/flow/handoff``). It copies the views above as they stand, runs the Gray
report and the clock report on the routed design of the same folder, and
builds no layout of its own, so that a source changed after sign-off cannot
slip a new layout under the old verdict. ``make release`` rebuilds the layout,
runs the sign-off command with its release bars and the project's own
checks, and then the hand-off.

=============================  =================================================
file                           contents
=============================  =================================================
``mstb.gds``                   layout
``mstb.lef``                   abstract
``mstb.v``                     routed netlist, the sign-off run's
``mstb.pg.v``                  the same with supply pins
``mstb_<corner>.lib``          timing model at ss_100C_1v60, tt_025C_1v80 and
                               ff_n40C_1v95
``mstb_<corner>.spef``         parasitics at the same three corners, the
                               sign-off run's extraction
``mstb_shift_<corner>.lib``    timing model for scan shift at ss_100C_1v60 and
                               ff_n40C_1v95
``mstb_func.sdc``              constraints for operation, all six clocks
``mstb_shift.sdc``             constraints for scan shift, all six clocks
``mstb_gray_report.txt``       every Gray bus's bit spread and launch-to-first-
                               stage delay at ss and ff, from the sign-off
                               run's extracted parasitics
``mstb_clock_report.txt``      insertion and skew of every clock at ss and ff
``mstb_manifest.txt``          each file with its size, SHA-256 and origin, the
                               commit, and the sign-off configuration and
                               verdict of the run that read the layout
=============================  =================================================

The manifest compares the sources that the sign-off run read with the
commit, and says so where they differ. It ties each file to the sign-off run
by its checksum: the GDS, the final DEF and the SRAM's LEF must have the
sums that the run's report lists for the files it read, and the netlists
and SPEF files must equal the ones in the run's folder. It refuses to write
the folder when a file is missing, empty or unlike the run's, and when the
sign-off report is missing, has no verdict or belongs to another
configuration than ``mstb``. The Liberty models, the LEF and the SDC are
the flow's, written on the run's SPEF files from the final database whose
DEF the run read.
