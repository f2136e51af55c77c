=========================
Terceira-MSTB integration
=========================

Terceira-MSTB (``mstb``) is a flat sky130hd block in the hub's two-port
DisplayPort MST path. The four lane PHYs abut its west edge, the two transmit
blocks its east edge, and the APB interconnect its north edge. The compositor's
257-bit on-screen-display bus enters on the north edge and leaves on the south
edge, with two of its pipeline stages inside our outline. The constraints are
``constraints/mstb_func.sdc`` for operation and ``constraints/mstb_shift.sdc``
for scan shift.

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
at the slow corner. The ``core_clk`` insertion matches the transmit blocks, so
their port registers and ours see the same edge. The lane clocks carry the host's 0.5%
down-spread. That only lengthens their period, so the nominal 67.5 MHz is the
timed case.

Resets
======

``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n`` and ``presetn`` are active low
and may change at any time. Each asserts at once inside the block and releases
through a reset synchronizer on its own clock, so the hub needs no release
timing. Their delay from the pin is bounded at 6.0 ns, and they have no hold
check. What a reset of one domain does to the others is given in the
specification's *Resets* section.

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

Neighbours
==========

Each neighbour should stand against the edge that carries its pins, so that the
loads above hold:

=================  ======  =========================================================
neighbour          edge    pins
=================  ======  =========================================================
lane PHYs          west    ``rx_clk<n>``, ``rx_rst<n>_n``, ``lane<n>_*``
transmit blocks    east    ``port<p>_*``
APB interconnect   north   ``pclk``, ``presetn``, ``apb_*``
hub PLL and reset  north   ``core_clk``, ``core_rst_n``
compositor         north   ``osd_in``
compositor         south   ``osd_out``
test controller    south   ``test_mode``, ``scan_en``, chains 0 to 3
test controller    west    chains 4 to 7, beside their lanes
test controller    north   chain 8, beside the APB pins
=================  ======  =========================================================

Our first OSD stage sits near the north pins and the second near the south
pins, so the compositor's stages on either side see a short route.

Scan shift
==========

In shift every clock runs at 20 MHz (50 ns, 1.5 ns setup margin), with
``test_mode`` = 1 and ``scan_en`` = 1. Each reset then reaches every register
of its domain directly, bypassing its synchronizer, so the tester holds the
resets high during shift. There are nine chains:

=============  ==========================
chains         clock
=============  ==========================
0 to 3         ``core_clk``
4 to 7         ``rx_clk0`` to ``rx_clk3``
8              ``pclk``
=============  ==========================

``scan_in`` and ``scan_out`` each get 20 ns of the 50 ns cycle outside the
block, counted from the mean arrival of the chain's clock. The functional
budgets keep the values above.

Hand-off views
==============

``make views`` writes the hand-off set into ``views/`` in the build folder
(``build/flow/views`` by default). Every view is made from the final database
of the routed layout, so they all describe the same block. A view is written
again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
     - corner
   * - ``mstb.gds``
     - layout, top cell ``mstb``, 2403.0 x 1849.6 um
     - copy of the flow's final GDS
     - all
   * - ``mstb.v``
     - routed netlist without fill cells, taps or supply pins
     - ``write_verilog``
     - all
   * - ``mstb.lef``
     - abstract with the 1,101 signal pins, the supply straps and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
     - all
   * - ``mstb_ss_100C_1v60.lib``
     - timing model, one cell ``mstb``
     - ``write_timing_model`` on parasitics extracted with the kit's max RC
       rules
     - ss, 1.60 V, 100 C
   * - ``mstb_tt_025C_1v80.lib``
     - timing model, one cell ``mstb``
     - the same with the nominal RC rules
     - tt, 1.80 V, 25 C
   * - ``mstb_ff_n40C_1v95.lib``
     - timing model, one cell ``mstb``
     - the same with the min RC rules
     - ff, 1.95 V, -40 C
   * - ``mstb_<corner>.spef``
     - parasitics of every routed net, named as in ``mstb.v``
     - ``extract_parasitics`` in the same session as the corner's model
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

The netlist has no supply pins, so it serves timing and simulation but not
LVS, which needs the GDS.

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

The models cover operation only. ``test_mode`` and ``scan_en`` are held at 0
and have no arcs, and neither have ``apb_addr[1:0]`` and ``apb_wdata[31:26]``,
which the block does not read. The resets and ``scan_in`` have setup arcs but
no hold arcs, since their hold check is a false path. ``write_timing_model``
leaves out exceptions given with ``-to``, so the 6.0 ns bound on ``scan_out``
is missing from the models and ``scan_out`` has ordinary clock-to-output arcs.

The SRAM has only a typical Liberty view, which stands in at every corner, as
it does in our flow. Every port starts or ends at a register, so no port arc
passes through an SRAM. The minimum ``core_clk`` period that each model gives
does include the SRAM read paths, and it is an estimate.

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
top-level wire crosses the block. The signal pins lie on met2, met3 and met4
on the edges given under *Neighbours*. Each carries the antenna areas of the
routed layout, except the eight unread APB inputs, which drive no gate. The
supplies are 34 ``VDD`` and 34 ``VSS`` straps on met5, 1.6 um wide, running
from 10.12 um inside the west edge to 10.12 um inside the east edge. Nothing
lies above met5, so the top's grid must join each strap on met5 at both of
its ends. The block's static IR analysis feeds the straps at exactly those
points, and with ideal supplies there the drop inside the block reaches
2.03% on ``VSS`` and 2.02% on ``VDD`` (run 10), worst at the SRAMs in the
middle of the die. The hub's own drop to the strap ends adds to this.
