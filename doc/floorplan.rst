=======================
Terceira-MSTB floorplan
=======================

The eight stream buffer SRAMs stand in the middle of the die in two rows of
four, and the logic stands in strips around them: the lane logic west
beside the lane pins, the write side below it and along the south strip,
the read side with its repackers and port registers east, the APB bridge
and registers north. Corridors between the SRAMs carry the wires that must
cross the array, and only the SRAM wrapper's registers, the two OSD stages
and repair buffers stand in them. The floorplan script
(``flow/floorplan.tcl``) derives every size below from the netlist that it
places, prints it, and the next run recomputes it. From release 1.2 the die,
the core and the pins are those of release 1.0, read from its footprint
(*Footprint* below), and only the figures inside the core are derived.

Outline and utilization
=======================

We count utilization as standard-cell area, taps and ties included, over
the placeable core area, which is the core less the SRAMs, their halos and
the corridors. Counted over the whole core the figure would describe the
SRAMs (2.28 mm2) rather than the logic. The target is 46%.

The script counts every flop at the area of its scan twin, since the scan
step swaps them before placement, and adds the taps, which stand one per
28 um of every row, corridors included. From that it solves for the die
that holds the SRAM array and gives 46% at an outline of 1.3:1. The table
gives release 1.6's netlist (run 30).

======================================  =====================
Figure                                  Value
======================================  =====================
standard cells with scan flops          608,400 um2
taps                                    32,000 um2
placeable area                          1,413,100 um2
utilization at the floorplan            45.3%
die                                     2403.04 x 1849.60 um
core (10.12 um and 10.88 um margins)    2382.80 x 1827.84 um
strips west and east                    170.66, 265.84 um
strips south and north                  169.32, 175.02 um
======================================  =====================

Until release 1.3 the bank corridor was 15.6 um wider, the strips were
168.36 and 252.50 um, and the utilization at the floorplan was 45.9%
(*The east strip*).

Release 1.2 synthesizes to 607,970 um2 of cells with scan flops, and in
1.0's die that gives 46.0% at the floorplan and 58.1% at the end (run 16).
Release 1.3, with the same RTL and its spare cells, ends at 57.8% on its
first build (run 19) and at 57.6% in its release run (run 20).

North and south halve the height. West and east share the width by the
nets that run along them rather than by their cell area. The read side
moves wide words between its read-ahead buffers, fillers and port
registers along the whole east strip, and with equal strips it ran 478
nets across a horizontal cut of the east strip on average, against 358 in
the west, while each strip offered about 460 tracks. The west strip
therefore got 40% of the side width. On one netlist, the first global
route after placement overflowed by 5,300 tracks with equal strips, by
5,000 with 43% for the west and by 450 to 1,900 (two placer seeds) with
40%. On the final netlist a 46% share for the west moved the overflow from
the west strip to the east one (run 8), so the share stayed at 40%. From
release 1.4 the strips share the width by the nets across their fullest
cuts, counted after the tree, which gives the west strip 39%. The nets
that cross each strip are counted under *Routing margin* and *The east
strip* below. Widths
sized by cell area are worse still, because the write side counts to the
west and the read side then spills all round the array (64,100 tracks of
overflow in an early run). No strip is narrower than two tap distances and
the halo (36 um), because rows that short get no taps, so no SRAM meets
the core edge.

SRAM array
==========

The SRAMs are turned a quarter, which puts their pins on all four faces.
The script reads the pin positions from the LEF and picks, for each row,
the one orientation that puts the write data west, the read data east, the
read address on the channel between the rows and the write address on the
outer strip.

=====  ===========  ======================  ======================================
Row    Orientation  Faces west and east     Faces north and south
=====  ===========  ======================  ======================================
north  R270         ``din0``, ``wmask0``,   ``addr0[8:2]``, ``csb0``, ``web0``,
                    ``addr0[1:0]``,         ``clk0`` north; ``addr1[6:2]``,
                    ``addr1[8:7]`` west;    ``csb1`` south
                    ``dout1``,
                    ``addr1[1:0]``,
                    ``clk1`` east
south  MXR90        as the north row        mirrored: ``addr1[6:2]``, ``csb1``
                                            north; ``addr0[8:2]`` and the other
                                            write controls south
=====  ===========  ======================  ======================================

Bank 0 (``u_sram_b0_c*``) holds the two columns west of the bank corridor
and bank 1 the two east of it. Columns 0 and 1 of a bank stand in the north
row, columns 2 and 3 in the south row. Each SRAM has a hard halo of 8 um.
The SRAMs' top edges lie 0.8 um above a multiple of 6.9 um, which routed
cleanly where 2.5 and 3.6 um overflowed. An SRAM is 683.1 um tall after the
turn, exactly 99 x 6.9 um, so the row channel is a multiple of 6.9 um and
both rows line up once the south row does.

Corridors
=========

A corridor is as wide as the nets that run along it need, filling at most
70% of the tracks that remain after the router's layer adjustment. The
corridor between the banks fills 76% of them, because most of its nets
are OSD bits that run straight through it (*The east strip*). Vertical
corridors run on met2 and met4, and each holds one met4 strap pair of the
power grid, whose six met4 tracks are added to the nets' share. The channel
between the rows runs on met1 and met3.

=====  =======  ==========  ================  ======================
Layer  Pitch    Adjustment  Tracks per um     Direction
=====  =======  ==========  ================  ======================
met1   0.34 um  0.45        1.62              horizontal
met2   0.46 um  0.35        1.41              vertical
met3   0.68 um  0.10        1.32              horizontal
met4   0.92 um  0.10        0.98              vertical
=====  =======  ==========  ================  ======================

The nets are counted in the netlist, on the SRAM faces that open onto each
corridor. Only nets that reach beyond the SRAM count, so the unread
``dout0`` pins drop out.

=================================  ===========================================  ====  =========
Corridor                           Nets along it                                Nets  Width
=================================  ===========================================  ====  =========
between the banks (north-south)    257 OSD bits, one read face (35), one        332   185.38 um
                                   write face (40)
between the columns of a bank      one read face (35), one write face (40)      75    47.38 um
between the rows (east-west)       bank 1 south-row write data (76), bank 0     231   117.30 um
                                   read data (131), read addresses and
                                   controls on the channel faces (24)
=================================  ===========================================  ====  =========

The north row's bank 1 write data reach their SRAMs through the north strip,
which is why they are left out of the channel's count. For example, a
corridor between the columns of a bank needs (75 / 0.7 + 6) / 2.39 = 47.3
um and the bank corridor (332 / 0.76 + 6) / 2.39 = 185.3 um, each rounded
up to the site grid.

Each corridor and the channel are covered by a soft placement blockage.
The global placer keeps logic out of them, and the legalizer still lets the
registers placed by hand and the repair buffers stand there. Before global
placement the placement script puts each wrapper register that drives the
pins of one SRAM, and each read data capture register, on the free site
nearest its pin. The first OSD stage goes beside the ``osd_in`` pins and the
second beside the ``osd_out`` pins, so the 257 bits run straight down the
bank corridor between them.

Soft blockages over the corridors' mouths in the north and south strips,
36 um deep, pushed the strips' logic aside and raised the first route's
overflow from 450 to 2,100 tracks, so the strips stay open up to the
halos.

Footprint
=========

A later release must drop into the hub's floorplan in place of the one
before, so its die, core and pins cannot follow its own netlist.
``scripts/footprint.py`` writes release 1.0's final DEF (SHA-256
``7c43654e...a37bf6a``, which it checks) down to its die area, rows, SRAM
placements and pin shapes, in ``signoff/mstb_footprint.def``. With that
file named in the settings, the floorplan script takes the die and the core
from it instead of from the utilization target, and fixes every signal pin
on its shape, so the pin placer below is not run. The SRAM array and the
strips, computed from the same core, come out where 1.0 had them. The
sign-off configuration's frozen table compares the ports, pins, pin order
and outline of the final layout with the same file.

Pins
====

===================================================  =====  =============================
Ports                                                Edge   Layer
===================================================  =====  =============================
``lane*``, ``rx_clk*``, ``rx_rst*_n``,               west   met3
``scan_in[7:4]``, ``scan_out[7:4]``
``port*``                                            east   met3
``apb_*``, ``pclk``, ``presetn``, ``core_clk``,      north  met2, met4
``core_rst_n``, ``osd_in``, ``scan_in[8]``,
``scan_out[8]``
``osd_out``, ``test_mode``, ``scan_en``,             south  met2, met4
``scan_in[3:0]``, ``scan_out[3:0]``
===================================================  =====  =============================

The lane pins are fixed by the floorplan script over the upper two thirds
of the west edge, lane by lane with lane 0 at the top, each lane's symbols
in order with its clock, reset and valid among them. The front end then
stands in the upper west strip, next to the registers that hold its slot
table in the north strip, and the write side takes the lower west strip
and the south strip, by the south row's write faces. Left to the pin
placer, the lane pins went wherever the first placement put the lanes, and
with one placer seed the lanes split between the two ends of the west
strip with the write side between them. Global routing after the clock
tree overflowed by 3,500 and 12,400 tracks for two seeds, and by 3,100 and
1,700 with the fixed pins.

Pins spread evenly along their edges did worse. Lane pins in four bands
over the whole west edge stretched the front end over the full height,
and the west strip overflowed by 380 tracks where it had about 30. Port
pins spread over the whole east edge in the pin placer's order stretched
the read side the same way, and the first route's overflow rose from 4,400
and 5,600 to 8,700 and 6,900 tracks for two seeds. The port pins are
therefore left to the pin placer, which packs them into the middle of the
east edge beside the read side's registers.

``osd_in`` is held to the span of the bank corridor, and each ``osd_out``
bit mirrors its ``osd_in`` bit on the south edge. Scan ports sit with the
logic of their chain: the lane chains west, the APB chain north. The four
``core_clk`` chains and ``scan_en`` and ``test_mode`` go south, the one long
edge with room to spare, since only ``osd_out`` uses it. ``scan_en`` fans
out to every flop, so its port position matters less than the buffer tree
that placement builds for it.

Power grid
==========

The grid has met1 rails along the rows, met4 straps (1.6 um, VDD and VSS
1.8 um apart) outside the SRAMs, and met5 straps (1.6 um, pairs 54.4 um
apart) across the whole core. Each corridor between SRAM columns gets one
met4 pair in its middle, since the rails there end at the halos, and the
strips get a pair every 162.84 um. The via stack that joins a met4 strap
to each rail takes about half the met3 tracks of its gcell column, and with
pairs every 54.28 um the south and north strips overflowed horizontally at
every strap column (706 of the south strip's 890 tracks). The rails draw
little current, and the drop was 0.03% at that pitch, so the sparser pairs
cost nothing that matters. After the quarter turn each SRAM's met4 ring
sides run east-west, two per net, 1.74 um wide. The power grid script finds
them from the ring's shapes and lays a met5 strap on each, so every SRAM
joins the grid through its ring. Regular met5 pairs that would crowd a ring
strap are left out. The met5 straps are the block's VDD and VSS pins. The
stage fails if any supply pin is left off its net or the grid.

Since nothing lies above met5, the hub can only feed a strap at its two
ends, and the static IR analysis feeds it there. The drop then lies mostly
along the met5 straps and is largest at the SRAMs in the middle of the die,
each of which draws its current over 1.2 mm of strap from either end: 2.04%
on VSS and 2.01% on VDD in run 20, with each SRAM counted at its Liberty power
plus the specification's 8 mW (*Terceira-MSTB integration*, *Power*), against 0.09% with every strap fed along
its whole length (run 9). ``make power-sources`` writes the feed points
into the sign-off configuration from the final layout, and ``make signoff``
stops if they no longer match it.

Scan
====

Every flop is swapped for its scan twin after the floorplan, with its scan
enable on ``scan_en``. After the timing-driven global placement nine chains
are stitched by location, and after the clock tree they are stitched again
by clock leaf.

=====  ==========================  ============================================
Chain  Clock                       Ports
=====  ==========================  ============================================
0-3    ``core_clk``                ``scan_in[3:0]``, ``scan_out[3:0]``, south
4-7    ``rx_clk0`` to ``rx_clk3``  ``scan_in[7:4]``, ``scan_out[7:4]``, west
8      ``pclk``                    ``scan_in[8]``, ``scan_out[8]``, north
=====  ==========================  ============================================

The ``core_clk`` flops are cut into four slices of equal count from west to
east. Each chain runs out from its port edge through one half of its flops
and back through the other, in 40 um bands that alternate direction. The
clock of each flop is traced back to its port, through clock gates. A chain
that would end on a synchronizer's first stage (``meta_q``) has that flop
moved one place forward. The last flop drives the ``scan_out`` port buffer
that synthesis left on the tied-low output.

A chain stitched by location joins neighbours that may hang on different
leaves of the clock tree. In release 1.1 the thinnest hold at ff, +0.032 ns,
was such a connection between leaves 0.26 ns apart. Since release 1.2 the
clock tree stage restitches the chains (``flow/scan_order.tcl``) once the
tree stands, leaf by leaf, so that a connection joins two flops on one
leaf or on neighbouring leaves. A leaf is a clock net that drives flops,
found by walking each clock's tree from its port through buffers,
inverters and clock gates.

All four core chains have both ports on the south edge: ``scan_in[0]`` at
the south-west corner, ``scan_in[1]`` to ``scan_in[3]`` at the south-east
corner and the four ``scan_out`` ports near x = 950 um. Release 1.2 walked
the whole ``core_clk`` tree depth first and cut the walk into four, so
that the cuts fell inside the die and the chain ends ran up to 3.1 mm to
their ports. Since release 1.3 the leaves of a clock with several chains
are cut into slices across the die, by the x of their middles and at even
shares of flops. Each slice goes to the chain whose ports lie nearest to
its flops, and each chain takes its leaves on a short path from its
``scan_in`` to its ``scan_out``, and each leaf's flops on a short path
towards the next leaf. A chain that would end on a synchronizer's first
stage (``meta_q``) has its last other flop moved to the end. The stage
fails if any input but a scan input has changed its net.

=====================================  ============  ============  ============
figure                                 1.2 (run 16)  1.3 (run 19)  1.3 (run 20)
=====================================  ============  ============  ============
longest core chain head, port to flop  3,103 um      857 um        837 um
longest core chain tail, flop to port  2,927 um      1,326 um      1,275 um
scan links over 500 um                 26            6             8
=====================================  ============  ============  ============

Placement
=========

Placement runs twice. A first global placement without timing places the
logic so that the pin placer could put the pins that are not fixed next to
it (1.0 and 1.1, whose pins the footprint now holds), and the scan chains
are stitched after the second, timing-driven one.
The placer judges room for wires on all tracks, while the global router
keeps back the layer adjustments below and so offers about two thirds of
them (1,362,600 of 2,022,400 gcell tracks on met1 to met4). The second
placement therefore aims at a ratio of 0.67 of demand to tracks in its
congestion estimate, which lowered the first route's overflow by about an
eighth against the default of 1.0. Without the placer's room for wires the
overflow after the clock tree rose from 3,100 and 1,700 tracks to 6,600
and 2,300 for two placer seeds.

To make that room the placer swells the cells in crowded gcells and raises
its density target to fit them. Left free it went to 0.79 and packed the
lane elastic buffer entries against the lane pins, and the port registers
by the port pins, above 100% of a 20 um square. The script holds the
target to 0.65, which lowered the overflow after the tree on each of three
seeds (run 4).

The placer's seed sets the placement. Releases 1.0 to 1.2 and the first
build of 1.3 used seed 1, and release 1.3 used seed 2, the one of four on
which the builder's tree met the ``core_clk`` insertion limit. Since
release 1.4 the clock trunk holds the tree within its limits on every seed
tried, and the seed is chosen for the overflow after the tree and the skew
(*Clock trees*, *Placer seeds*). Release 1.4 uses seed 1 and release 1.5
seed 7.

Spare cells
===========

The base layers carry 340 groups of spare cells, so that a functional fix
found after tape-out can be made in the metal layers alone. We size them
from the fix that the design must absorb: about 30 gates and 4 flops inside
one unit, wired to logic near the registers that it changes. Every register
has at least two groups within 100 um, and each group holds one cell of
each kind that such a fix is built from. The figures below are from the
trials of release 1.4, placed on placer seeds 1 to 4.

Reach
-----

A fix that reads a register of the base layers hangs new wire on a net
that the register already drives, so the reach is set by the register and
not by the spare. Release 1.3 placed every register within 150 um of a cell
of each kind, and its first fix (release 1.3.1, twelve gates in the
register block) found that too far. The address registers of the register
block sat 60 to 110 um from group 33, the only group that near, and broke
the 0.75 ns slew limit at ss with 150 um more wire on drive 1 (about 15 ns
a pF of load) and 230 um more on drive 2 (about 8 ns a pF), while
``inv_2``, ``buf_2`` and ``mux2_2`` spares drove about 280 um of their own
wire within the limit (runs 21 and 22).

``make spare-reach`` loads each drive-1 scan flop at ss until its output
has a given slew, adds one gate input and a length of wire, and finds the
wire at which the output reaches 0.75 ns:

==============  =========  ==========  ======  ======  ======  =========
flop            base slew  base load   +100    +150    +355    limit
==============  =========  ==========  ======  ======  ======  =========
``sdfxtp_1``    0.40 ns    26.1 fF     0.658   0.770   1.230   141 um
``sdfrtp_1``    0.40 ns    29.1 fF     0.626   0.726   1.134   162 um
``sdfstp_1``    0.40 ns    27.2 fF     0.648   0.756   1.200   147 um
``sdfxtp_1``    0.50 ns    33.1 fF     0.758   0.870   1.330   96 um
==============  =========  ==========  ======  ======  ======  =========

The columns +100 to +355 give the slew in ns with that many um of routed
wire added. The wire is the flow's met2 estimate (0.136 fF a um) weighed
15% higher, because the estimate alone puts ``address_q[8]`` of run 21
(0.50 ns at placement, 355 um added) at 1.23 ns, where sign-off measured
1.316 ns on the extracted layout.

The base is 0.40 ns. At placement the drive-1 register outputs have a
median slew of 0.18 ns, and 95% of them lie below 0.398 to 0.411 ns on
seeds 1 to 4 (the placement log prints these figures). From 0.40 ns the
weakest flop, ``sdfxtp_1``, holds 141 um, so the reach is 140 um of routed
wire. A fix's wire runs in rows and columns, up to 1.41 times the straight
line for a diagonal, and the router adds little to that: the four long
nets of release 1.3.1 ran 1.08 to 1.14 times the distance between the
centres that they join, mostly along one axis. We therefore judge the
straight line between centres against 140 / 1.4 = 100 um. The 5% of
registers above 0.40 ns hold less (``address_q[8]`` at 0.50 ns holds
96 um), and a fix takes such a signal from a cell that the register
already drives, as release 1.3.1 did for address bits 5 and 8.

Groups
------

Every register must have two groups within 100 um, the register block's
address and control registers among them. A group's distance is that of
its farthest cell, so every cell of both groups lies within reach. Two
groups give a fix that reads a register two cells of each kind beside it,
and a register keeps one group when a fix has used the other.

The placement script places the groups by query after the first
legalization. Each 10 um square that holds registers offers the mean of
its registers as a group's middle, and a register with fewer than two such
middles nearby gets two beside it. A greedy cover takes the middle that
gives the most registers a missing group within 86 um, until every
register has two, and then drops every group whose registers all keep two
without it. The groups left over up to 340 give a third group to as many
registers as they can. The 14 um between 86 and 100 um hold the group's
own size (its farthest cell lies 8 um from its middle at the median) and
what legalization moves it. The stage fails if the registers need more
groups than are planned, and it prints the worst register's second-nearest
group after legalization.

The count follows from the reach and from where the registers are. Middles
on a square grid of pitch r give every point two within r, so a strip of
width w and length l needs about (w / r + 1) x (l / r + 1) groups, the
edges included. With r = 86 um and the registers of seed 2:

===========================  ================  =========  ====  ======
region                       size (um)         registers  grid  placed
===========================  ================  =========  ====  ======
west strip                   168 x 1,828       3,530      66    63
east strip                   253 x 1,828       4,164      88    84
south row                    169 x 1,962       2,914      71    67
north row                    175 x 1,962       3,772      72    71
corridors 1 and 3            47 x 1,484 each   136 each   36    33
corridor 2, between banks    201 x 1,484       136        36    22
===========================  ================  =========  ====  ======

A corridor's registers are the wrapper and read data registers that
placement puts beside their SRAM pins, so a corridor needs one column of
groups (l / r + 1 of them) for the faces on either side, and the bank
corridor, 201 um wide, one for each face. The grid comes to 369 groups.
The cover needs fewer, since it puts middles only where registers are and
lets neighbouring regions share groups:

====  ======  ===============  =======================================  =========  ========
seed  needed  before dropping  worst second-nearest group (um)          hot        slew 95%
====  ======  ===============  =======================================  =========  ========
1     296     308              95.4 (``u_mtp_framer``)                  14 / 13    0.398 ns
2     297     313              97.1 (``u_write_side.u_demapper``)       10 / 8     0.404 ns
3     318     334              95.8 (``u_registers``)                   7 / 4      0.411 ns
4     301     313              95.2 (``u_deskew``)                      11 / 11    0.404 ns
====  ======  ===============  =======================================  =========  ========

The worst distance is measured after legalization with all 340 groups.
Later stages move the registers a little: after the tree and the first
global route of seed 2 the worst register lay 98.2 um from its second
group, so the routed stage of the floorplan check has less than 2 um in
hand there. On seed 1 it ran out: after the repairs and routing one
register lay 102.6 um from its second group (run 25) and another 100.1 um
on a trial of the same flow, so the routed check of release 1.4 failed by
that much. On seed 7 the routed layout of release 1.6 holds every register
within 98.2 um of its second group (run 30).
*Hot* gives the groups placed on hot gcells for registers that had no two
groups elsewhere, and the groups that touch a hot gcell after legalization
(*Hot gcells* below). The register block's ten address registers had
their second group within 68.1 to 74.9 um, and the worst of its 2,122
registers within 93.4 to 95.8 um. A register has a median of four groups
within reach and at least two. We plan 340 groups, 7% above the most that
a seed needed, as release 1.3 planned 60 for 55 to 57.

Content
-------

Since every register sees at least two groups, and a median of four, a
group needs no second cell of the commonest kinds. Release 1.3.1 built its
fix from twelve gates (a ``nand2``, a ``nor2``, two ``a21oi``, four
``inv``, two ``o21ai``, a ``mux2`` and a ``buf``). Six of them read
registers of the base layers directly: a ``nand2``, a ``nor2``, a ``mux2``
and an inverter by the address registers, an inverter by ``write_q``
450 um away, and an ``a21oi`` on the drive-2 ``address_q[11]``. One group
in reach holds the four by the address registers, and two hold them
twice. The other gates of a fix drive only wire of their own, so they can
come from farther groups. A group therefore holds one cell of each kind
and one flop, ten cells against the twelve of release 1.3:

========================  =====  =======================================
cell                      count  use in a fix
========================  =====  =======================================
``nand2_2``, ``nor2_2``   1, 1   any function, with the inverter
``inv_2``                 1      polarity, and a second stage of delay
``buf_2``                 1      a new load far from its driver
``mux2_2``                1      a select, or a hold path into a flop
``a21oi_2``, ``o21ai_2``  1, 1   an enable or a clear merged into a term
``xor2_2``                1      a compare, or a parity or counter bit
``sdfrtp_1``              1      a state bit, with or without reset
``conb_1``                1      the group's own tie cell
========================  =====  =======================================

The flop is the scan flop with reset that 3,443 of the design's registers
use at placement. It is the only kind that holds a known state with its
clock held, since its reset is asserted, and a fix that needs a register
without reset ties ``RESET_B`` high instead. A fix of 30 gates takes the four nearest
groups, and one of 4 flops the four nearest. On seed 2 that reach has a
median of 73 to 97 um across the units of more than two registers and is
at most 212 um (``u_stream_ram``), against 175 to 347 um and 580 um with
release 1.3's groups (run 20).

Each group is laid out in three rows of 14 um around its middle, the flop
first so that the tie cell fits beside it, and legalized with the rest,
then fixed. Gate inputs are tied to the tie cell's ``HI`` and flop inputs,
clock and reset among them, to its ``LO``, so no spare is a clock sink,
the flop holds 0, and the tie nets carry 17 and 5 loads, within the fanout
budget of 24. Outputs are left open. The gates, tie cells and tie nets are
``dont_touch``, so no repair resizes or buffers them. The flops are not,
since the tree builder stops on a ``dont_touch`` flop. Every spare is named
``spare_gNNN_<kind>_<i>`` or ``spare_gNNN_tie``.

The drive strength follows from the wire. A spare drives up to 150 um of
met2 (20 fF) and a few pins. At ss, with 0.3 ns input slew and three
loads, ``make spare-reach`` gives these delays from input to output in ns,
the wire's own delay included:

============  =====  ======  ======
cell          0 um   150 um  300 um
============  =====  ======  ======
``nand2_1``   0.246  0.486   0.730
``nand2_2``   0.219  0.343   0.460
``nor2_1``    0.343  0.767   1.194
``nor2_2``    0.302  0.559   0.815
``inv_1``     0.209  0.396   0.575
``inv_2``     0.176  0.299   0.409
``buf_1``     0.298  0.560   0.828
``buf_2``     0.356  0.436   0.526
``mux2_1``    0.840  1.026   1.181
``mux2_2``    0.788  0.904   0.996
``a21oi_1``   0.421  0.897   1.374
``a21oi_2``   0.358  0.625   0.903
``o21ai_1``   0.397  0.848   1.299
``o21ai_2``   0.352  0.617   0.879
``xor2_1``    0.435  0.892   1.350
``xor2_2``    0.412  0.635   0.899
``sdfrtp_1``  0.667  0.830   0.996
============  =====  ======  ======

Drive 2 saves 0.1 to 0.3 ns at 150 um and up to 0.5 ns at 300 um over
drive 1, for at most a few sites of width a cell.

The 3,400 spares are 2,680 cells more than release 1.3's 720. They take
34,458 um2 (1.3: 8,183 um2), 2.5% of the placeable area, and leak 16.7 nW
at tt and 19.7 uW at ss in their tied states. At placement the design holds
65,732 to 66,118 cells besides the taps on seeds 1 to 4, against 63,320
with the 60 groups of release 1.3 on seed 2. The size that sign-off judges
is that of the synthesized netlist, which holds no spares: 43,158 cells
against the specification's 72,000.

Hot gcells
----------

The global route after the tree overflows in a few places that the
floorplan keeps: in release 1.3 (run 20) 867 tracks of excess lay
horizontally in the south row under the bank 0 SRAMs and 1,798 vertically
in the east strip. A group adds ten cells and two tie nets, which take
tracks in the gcells around it, so the groups keep off the gcells that the
router will find full. At placement the router cannot tell them yet, since
the clock nets are still unbuilt and the repairs are still to come. The
placement script therefore estimates the wire demand of each gcell
(6.9 um) from the nets' boxes by direction: a net spreads one horizontal
wire evenly over the height of its box and one vertical wire over its
width. We compared this with pin count and cell area per gcell on the
placement of seed 2 with the 60 groups of release 1.3, against the excess
of its global route after the tree:

========================  ==========================  ==========================
gcells ranked by          horizontal excess in top    vertical excess in top
                          5% / 10% of gcells          5% / 10% of gcells
========================  ==========================  ==========================
pins                      3% / 7%                     5% / 9%
cell area                 4% / 8%                     2% / 7%
horizontal demand         22% / 27%                   1% / 3%
vertical demand           1% / 3%                     11% / 22%
========================  ==========================  ==========================

Pin count and cell area find the excess no better than chance, while the
demand in the direction of the excess finds two to seven times as much.
Nearly 90% of the 5% of gcells with the most horizontal demand lie in the
south and north rows, half of the south row's between x = 400 and 800 um
under bank 0, and 80% of those with the most vertical demand lie in the
east strip between y = 400 and 1,400 um. These are the places where the
router found its excess in release 1.3.

A middle whose group would come within one gcell of the 5% of gcells with
the most demand in either direction is barred while the registers can find
two groups elsewhere. On seeds 1 to 4, 45 to 63 registers could not, most
of them wrapper registers in a column along an SRAM face, and the table
above gives the groups placed for them.

On seed 2 we took the placement through the tree to the first global
route, once with the 60 groups of release 1.3 and once with these:

======================  =================  =================
excess in tracks        60 groups (1.3)    340 groups
======================  =================  =================
west strip              1,226              737
east strip              126                110
south row               513                293
north row               103                72
corridor 1              22                 107
SRAMs                   16                 9
after the tree          2,006              1,328
after the repairs       1,995              1,289
======================  =================  =================

The excess did not grow. It fell in the strips and rose in corridor 1,
where 17 groups stand among the wrapper registers of bank 0. One seed
cannot separate what the spares did from the spread between placements,
which moved the excess by more in earlier trials (*The south row*). Seeds
1, 3 and 4 were judged at placement only.

Spare checks
------------

The floorplan check judges the spares on the placed and routed design.
Every group must hold exactly the planned cells, and every register must
have two complete groups within 100 um. The check finds the APB register
block from the APB address ports (the unit of the registers that the
address reaches after the bridge's two address registers) and judges its
registers on a line of their own, with the worst of its address
registers. It also counts the groups that touch a hot gcell of the placed
design, without judging them. ``make check-floorplan-bad`` moves an
address register of the block to a point with one group in reach and
fails unless the check reports it, beside the other spare faults.
``make spares`` writes the groups with their places, regions and cells,
each unit's worst second-nearest group and how many groups its registers
have in reach, and the reach of a fix, and the counts by kind after
placement, after the tree and at the end, which must be equal.

Both checks judge every spare as free. On 1.3.1's layout they also held
each spare that the fix used to the fix's gate list. That mode stays in
the release's commit, beside the fix's scripts, for the next metal-only
change to start from (*Terceira-MSTB release history*, *Release 1.3.1*).

Clock trees
===========

The ``core_clk`` tree reaches 12,176 clock pins in run 30, the sixteen
SRAM clock pins among them, and each lane tree reaches its 643 registers.
The design has 333 clock gates, 269 of them on ``core_clk``. Up to
release 1.3 the tree builder built the whole ``core_clk`` tree from the
pin, and its upper levels followed wherever the placer had put the logic, so the insertion
moved by up to 1.5 ns between placer seeds and met the 3.5 ns limit on one
seed of four (*The south row*). Since release 1.4 a trunk of our own
carries ``core_clk`` from the pin to taps beside each part of the ring, and
the builder works only below the taps. The lane and ``pclk`` trees are the
builder's, as before.

Sinks
-----

The sinks lie in the ring of strips round the SRAM array and along the
corridors. The counts below are those of the taps on placer seed 1 (run
24), registers behind gates counted at their registers, the SRAM clock pins
among them, and gates after the splits below.

=========================  =========  =====  =====
Part of the ring           Registers  Gates  Taps
=========================  =========  =====  =====
west strip                 1,951      63     3
east strip                 4,014      116    4
north strip                2,747      201    4
south strip                3,126      81     4
channel                      175      0      2
bank corridor                137      0      2
all                        12,150     461    19
=========================  =========  =====  =====


The east strip holds the most, the read side's rings and repackers. The
north strip holds the register tables behind about 200 gates, the south
strip the write side, and the west strip the lane side and the write
staging entries. The channel and corridor taps carry the SRAM wrapper
registers, the read capture registers and the OSD stages.

Trunk
-----

The pin stands on the north edge at x = 1,313 um, above the bank 1 north
SRAMs, and the farthest sinks lie about 3,100 um of rows and columns away,
in the south-west corner. The only ways through the array are the bank corridor
(north to south, 201 um wide), the two column corridors (47 um) and the
channel between the SRAM rows (east to west, 117 um). The trunk therefore
runs down the bank corridor to the middle of the array and fans out from
there along the channel and the bank corridor, which reach all four sides
in the fewest stages, and every tap has the same number of stages.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
     - Drives
   * - 1
     - one inverter
     - north strip, by the pin
     - 1,020 um to the middle of the array
   * - 2
     - four arm inverters
     - middle of the array
     - one arm each: 810 and 870 um west and east along the channel, 550
       and 560 um north and south along the bank corridor
   * - 3
     - 19 tap drivers
     - on the arms
     - one tap each, 230 to 1,110 um
   * - 4
     - 19 tap inverters
     - the taps
     - the builder's tree of the tap's region

Every trunk cell is ``clkinv_16``. At ss, with 0.3 ns at its input, it
takes 0.30 ns into 0.2 pF where ``clkbuf_16`` takes 0.53 ns (the slow
Liberty), and the four inversions keep the edge. A first trunk of
``clkbuf_16`` with one buffer by the pin and one at the middle put the
taps' inputs 2.7 to 2.9 ns after the pin; the inverters put the undelayed
taps' inputs 1.3 to 1.4 ns after it (run 24). The trunk is built by
``flow/clock_trunk.tcl`` from the node list in ``flow/settings.tcl``,
before the builder runs. Its wires, from the pin to the tap inputs, are
routed on met3 and met4 at twice the spacing, since coupling is most of
their load. Its cells are fixed and kept from later repairs, and its nets
are named ``clknet_trunk_*``, apart from its cells' names, since a net
named as a cell reads in SPEF as that cell's pins.

The taps follow the sinks: three on the west strip, whose lower half holds
the write staging entries and the lane buffers, four each on the east,
north and south strips, one at each column corridor on the channel, and two
in the bank corridor for the OSD stages. Every sink hangs on the tap nearest
to it in rows and columns. A gate whose registers lie nearer different taps
is split at the border before the gates move (``flow/gate_split.tcl``), so
that no gated branch crosses from one region into another. Within a tap's
region the span rule below still applies.

Latency below a tap
-------------------

The builder's latency below a tap depends on the region's sinks and gates
more than on its size. Measured on seed 1 (run 24), at ss on the flow's
estimate after the tree, from the tap inverter's output to the latest
register:

.. list-table::
   :header-rows: 1

   * - Taps
     - Registers
     - Gates
     - Extent (um)
     - Below the tap (ns)
   * - channel and corridor
     - 68 to 90
     - 0
     - 35 to 173 wide
     - 0.36 to 0.48
   * - south strip, 0 or 1 gate
     - 571, 861
     - 0, 1
     - 478 x 168, 574 x 386
     - 0.62, 0.81
   * - south strip, with gates
     - 779, 915
     - 39, 41
     - 510 x 362, 549 x 364
     - 1.07, 1.09
   * - west strip
     - 412 to 880
     - 3 to 47
     - 151 to 167 x 536 to 604
     - 0.84 to 1.10
   * - east strip
     - 861 to 1,245
     - 7 to 67
     - 247 to 261 x 446 to 457
     - 0.99 to 1.43
   * - north strip
     - 310 to 857
     - 5 to 116
     - 480 to 574 x 174 to 386
     - 0.77 to 1.39

A region of fewer than 100 registers takes two levels, 0.35 to 0.5 ns. A
strip region of 570 to 860 registers takes 0.6 to 0.8 ns without gates
and 1.0 to 1.4 ns with 40 to 120 gates, since each gate adds its own delay
and a level below it.

The budget follows the deepest tap. The undelayed trunk brings the clock to
a tap's inverter 1.33 to 1.57 ns after the pin at ss (the Liberty, for the
wires above at 0.2 fF and 0.16 ohm a micron; the estimate reads 1.29 and
1.32 ns at ``north_4`` and ``east_4``, which get no delay cell), the tap
inverter adds 0.18 to 0.31 ns, the deepest tap's tree at most 1.45 ns, and
the balance leaves a tap up to 0.1 ns late, so the latest register comes at
about 3.1 ns on the estimate after the tree. The routed design reads the
tree later than that estimate. Run 23's layout, with the builder's tree
from the pin, gave 3.230 ns after the tree and 3.494 ns on the sign-off's
extraction, 0.26 ns more, and its skew grew by 0.16 ns (0.363 to 0.527 ns).
The trunk grows less, since most of its delay is in its cells: on seed 1
before the east strip's change, 2.949 ns after the tree became 3.082 ns
routed on the sign-off's extraction, and the skew 0.342 ns became 0.348 ns
(a trial of release 1.4), and on run 26 2.969 ns became 3.112 ns.

Insertion band
--------------

The specification gives ``core_clk`` an insertion of 3.5 ns to match the
transmit blocks, so that the hub can feed our pin and theirs from balanced
points of its tree and the port registers on both sides clock on about the
same edge. We build the tree to a band of 3.40 to 3.50 ns for the latest
register at ss, on the sign-off extraction. The upper edge is the target.
The lower edge comes from the port budgets. They count from our mean
arrival, and all that the hub keeps at hold for a difference between the
two sides' trees is the 50 ps hold uncertainty. Delays at ff are 0.39 of
those at ss (1.229 against 3.112 ns on run 26), so 0.1 ns short at ss
costs the transmit blocks 0.04 ns of hold at ff, within those 50 ps. At
setup it is well inside the 0.364 ns margin.

The balanced taps end at about 2.97 ns on the tree stage's estimate, short
of the band, so a root delay cell stands between the clock pin and the
trunk's first inverter. It delays every sink alike and leaves the skew as
it was. The script picks it by timing. It times the latest register with
the cell as each of 21 buffers (the clock buffers ``clkbuf_16`` to
``clkbuf_1``, the plain buffers ``buf_16`` to ``buf_2``, ``bufbuf_16`` and
``bufbuf_8``, and the delay buffers ``clkdlybuf4s15_2`` to
``clkdlybuf4s50_1``) and the trunk's first inverter as ``clkinv_16``,
``clkinv_8`` and ``inv_16``. It keeps the pair nearest its aim among those
whose slews into the first inverter and into the trunk's arms stay within
0.675 ns, the constraints' 0.75 ns less the 10% that the repairs keep in
hand, because both cells and the arms are dont-touch and no repair can
mend them. With the clock buffers alone the pairs near the band lay up to
0.14 ns apart on a routed trial of release 1.6 (run 29), wider than the
band, and with the plain buffers at most 0.04 ns. At the tree stage the aim is the middle of the band less the
growth that routing adds to the trunk's estimate, 3.45 - 0.14 = 3.31 ns.
A tree that ends less than 0.09 ns below that aim, half the 0.18 ns of the
smallest root delay, takes none. The stage fails if its estimate is 0.1 ns or more off the aim or the
skew exceeds 0.44 ns (the 0.6 ns limit less run 23's growth). The first
routed repair round times the layout on the sign-off extraction and, where
the latest register lies more than 25 ps from 3.45 ns, trims the pair to
3.45 ns before its repairs, so that they time the clock as it will stand.
The clock report fails the routed layout outside the band. The script
writes the pairs to ``reports/cts_root.txt`` and the log, and each routed
round its figure to ``reports/repair.txt`` and ``reports/eco.txt``.

Balance
-------

The builder balances each tap's tree on its own, gated branches included:
the gated nets are built in a first pass and the taps' trees in a second,
so that each tap's tree sees the time behind its gates. Built in one pass,
the gated branches ended up to 1.3 ns after the registers beside them. The
taps' trees still end at different times, 0.4 ns below a corridor tap and
1.4 ns below a north strip tap with 100 gates. After the builder the clock
tree script therefore times every tap, takes the latest as the target and
evens the others out in up to eight rounds, each timed again:

- a tap short of the target by more than 0.1 ns gets the delay cell whose
  added delay comes nearest to the shortfall, in front of its tap
  inverter, or a ``clkinv_8`` tap inverter (0.09 ns more) where that comes
  nearer;
- a tap late by more than 0.1 ns gives delay back, first the weaker tap
  inverter and then its last delay cell, which becomes smaller or goes;
- the last two rounds only give back, so that no change is left untimed.

The added delays are those of each cell into a tap inverter at ss, its own
and the slower edge that it gives the inverter, from 0.28 ns for
``clkbuf_16`` to 1.26 ns for ``clkdlybuf4s50_2``. No tap stays later than
the target by more than the 0.1 ns dead band, so insertion stays within
0.1 ns of the latest tap. Skew is at most the widest tap's own spread, plus
the dead band, plus what a tap is left short where no cell comes nearer
than its shortfall (up to 0.14 ns): on seed 1, 0.17 + 0.10 + 0.14 = 0.41
ns at worst, against 0.25 to 0.33 ns on the stage's estimate on seeds 1 to
4 (run 24). The builder's own skew bound is 0.15 ns: with 0.3 ns the widest tap spread over 0.48 ns,
with 0.15 ns over 0.33 ns (a trial of seed 2). The script writes the
rounds to ``reports/cts_trunk.txt`` and the taps to ``reports/cts_taps.txt``.

The builder gives the upper half of each tree that it builds, the gated
trees among them, its rule of double spacing, as in release 1.3. Without
the rule on the gated trees the overflow after the tree moved by -1,108 to
+982 tracks on seeds 1 to 4 (runs of release 1.4's trials), within the
spread between trials of one seed, so the rule stays.

Gates
-----

The placer does not see a gated clock net, so it leaves each gate by the
logic of its enable, up to 800 um from its registers for the write staging
entries, whose 128 registers follow their bits to the SRAM columns. Before
the tree every gate whose registers spread over 300 um is split by location
(``flow/gate_split.tcl``), halving the longer side of each share at its
median until the share spans 300 um or holds 8 registers or fewer, and
each copy takes the gate's clock, enable and test enable. Every gate and
copy then moves to the mean of its registers and is sized to
``sdlclkp_2``, since the wrapper's ``sdlclkp_1`` drives the first level of
its branch slowly. The builder makes no copies of its own. The history of
these rules is in *Terceira-MSTB release history*. The script writes each
split to ``reports/cts_gate_split.txt`` and each gate's branch to
``reports/cts_gates.txt``.

Gray pointer leaves
-------------------

The five launch flops of each Gray pointer and its five first synchronizer
stages are found by name, and each group gets a clock buffer of its own
before the tree is built, kept from later changes. Each group then hangs
on one leaf net, which its tap's tree balances like a gate. The script
fails if a group ends up on more than one net, or shares its leaf with
other pins.

Repair after the tree
---------------------

Left to itself, the builder made some trees of buffers alone, up to 17
levels and 5 ns deep at the slow corner, so it gets a list of inverters and
clock buffers, from size 2 up. After the tree the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival, and timing is repaired with the clocks propagated. Setup is
repaired at ss_100C_1v60 and hold at ff_n40C_1v95. The estimates use the
kit's extraction rules (the ``*.calibre`` files), max for setup and min for
hold. The rules apply to every corner at once, so setup is repaired under
the max rules, hold under the min rules with 0.1 ns of margin, and setup
once more under the max rules. The test ports are held by case analysis in both
modes, and hold in shift is repaired through the shift mode's own scenes.
Registers of one tap share the trunk to their tap. Registers of two taps
share only the pin inverter and the middle of the array, so each side has
about 0.9 ns of its own, which the 5% derate turns into about 0.09 ns of
hold exposure at ff on top of the skew. The tree stage's hold margin of 0.1
ns does not cover that with the routing growth as well, and the routed
repairs, which repair hold to +0.08 ns on the sign-off's parasitics, are
what holds the +0.060 ns aim (*Design review*, row T10).

Placer seeds
------------

``make seed-trials`` places seeds 1 to 4 side by side, each through the
first global route after the tree in a folder of its own, and writes the
table below (run 24). Insertion and skew are the clock report's on the
estimate after the tree, with the constraints' 5% derate. Clock power is
the timer's power of the clock network at tt with inputs toggling at 10%,
a figure for comparing trees and not the workload's; on run 23's tree it
reads 19.5 mW, where the sign-off's power at the workload gave 19.44 mW.
Overflow is the global route's excess after the tree and after its
repairs. Setup at ss and hold at ff are the flow's after the repairs at
global route.

====  =========  =======  =========  =======  ========  ========  ========  ========  =======
Seed  Insertion  Skew     Insertion  Skew     Clock     Overflow  Overflow  Setup ss  Hold ff
      ss (ns)    ss (ns)  ff (ns)    ff (ns)  (mW, tt)  tree      repaired  (ns)      (ns)
====  =========  =======  =========  =======  ========  ========  ========  ========  =======
1     2.998      0.316    1.236      0.149    21.2      866       3,924     +3.001    +0.104
2     3.062      0.352    1.248      0.145    20.4      1,102     4,288     +2.880    +0.103
3     3.036      0.394    1.251      0.183    20.9      949       1,158     +2.825    +0.101
4     2.867      0.275    1.216      0.152    21.1      1,042     4,498     +2.779    +0.104
====  =========  =======  =========  =======  ========  ========  ========  ========  =======

All four seeds meet the tree stage's bounds, within 0.20 ns of each other
in insertion and 0.12 ns in skew at ss, where release 1.3's flow spread
over 1.3 ns on the same seeds (*The south row*). Clock power lies 1.2 to
2.0 mW within its goal on the timer's estimate. The overflow after the tree
comes to 866 to 1,102 tracks with the floorplan of *The east strip*, and
the repairs at global route raise it to about 4,000 on three seeds.
Release 1.4 is placed on seed 1, one of the two that meet the overflow aim
of 971 tracks after the tree, and the one of them with less skew. The
buffers beside the SRAMs' shared inputs, added after run 25, moved seed 1
to 1,077 tracks after the tree in the release run (run 26), which misses
the aim by 106.

Release 1.5's RTL changes moved the overflow after the tree much more than
its size suggests. On seed 1 with release 1.5's flow, release 1.4's RTL
gave 751 tracks, and each of the five repairs alone gave 1,270 to 3,556
(run 27). Every placement of the new RTL crowds the south row under the
bank 0 SRAMs, where the write staging feeds the SRAM data pins, and the
east strip by the ports. The floorplan's strips were sized on release 1.4's
netlist, and this sensitivity is open. The seeds on release 1.5's RTL, with
the tree stage's own estimate (latest register and skew at ss) and the
flow's setup and hold after the repairs at global route (run 27):

====  =========  =======  ========  ========  ========  =======
Seed  Insertion  Skew     Overflow  Overflow  Setup ss  Hold ff
      ss (ns)    ss (ns)  tree      repaired  (ns)      (ns)
====  =========  =======  ========  ========  ========  =======
1     3.323      0.307    7,209     7,800     +2.851    +0.105
2     3.342      0.317    3,469     3,600     +1.984    +0.101
3     3.289      0.256    2,853     2,799     +2.676    +0.103
4     3.313      0.338    3,414     3,076     +2.542    +0.106
5     3.304      0.380    2,572     5,869     +2.592    +0.107
6     3.296      0.367    4,814     4,814     +2.812    +0.105
7     3.339      0.255    1,387     5,309     +2.691    +0.101
====  =========  =======  ========  ========  ========  =======

Release 1.5 is placed on seed 7, the nearest to the aim, which it misses
by 416 tracks. The detailed router routed seeds 1 and 7, the two taken that far,
clean.

Release 1.6's pacer change moved the seeds again. With release 1.5's root
delay choice, seeds 7, 1, 2 and 3 gave (run 29):

====  =========  =======  ========  ========  ========  =======
Seed  Insertion  Skew     Overflow  Overflow  Setup ss  Hold ff
      ss (ns)    ss (ns)  tree      repaired  (ns)      (ns)
====  =========  =======  ========  ========  ========  =======
7     3.422      0.317    777       3,759     +2.677    +0.101
1     3.301      0.383    1,730     4,439     +2.600    +0.101
2     3.287      0.283    1,268     1,237     +2.958    +0.106
3     3.256      0.341    2,199     5,495     +2.913    +0.100
====  =========  =======  ========  ========  ========  =======

Insertion and skew here are the clock report's on the estimate after the
tree. Release 1.6 stays on seed 7, the only one of the four within the aim.
With the final root delay choice (*Insertion band*) its tree took another
pair and the overflow after the tree came to 861 tracks, still within the
aim. The other seeds were not run again.

Results
-------

Release 1.6's routed trees on the sign-off's extraction (run 30, the
clock report), insertion and skew in ns:

=============  ==================  ==================  ==================
Clock          ss_100C_1v60        ff_n40C_1v95        Limits
=============  ==================  ==================  ==================
``core_clk``   3.456, 0.298        1.319, 0.152        3.40 to 3.50, 0.6
``rx_clk0-3``  1.567 to 1.707,     0.603 to 0.644,     3.0, 0.5
               0.090 to 0.113      0.040 to 0.060
``pclk``       0.694, 0.015        0.280, 0.005
=============  ==================  ==================  ==================

The tree stage chose a ``buf_4`` root delay ahead of a ``clkinv_8`` first
inverter, which put the latest register at 3.318 ns on its estimate
against its aim of 3.31 ns. The first routed repair round read 3.545 ns on
the sign-off's extraction and trimmed the root delay to ``buf_6`` at an
estimated 3.453 ns. The second round read 3.456 ns, within 25 ps of 3.45
ns, and left the pair as it was. The Gray groups show at most 0.001 ns of
local skew, and the port registers of ``core_clk`` clock within 0.111 ns of
the 3.152 ns mean arrival.

Routing
=======

Signals route on met1 to met4 and clocks on met3 and met4. Power uses met4
and met5 above the met1 rails.

Global routing keeps back 45% of met1, 35% of met2 and 10% of met3 and met4
for the detailed router. The adjustments are set in the global route
script, not before placement, because the placer would read them too and
swell the cells. The global route is judged with them, timing is repaired
once more on the global routes, and antennas are repaired with diodes,
repeaters and load gates at a ratio margin of 30%. The SRAM's run-time LEF
gives each input an antenna gate area of 0.06 um2, without which the
repair would not see the long nets into the macros. The detailed router
then routes met1 to met4.

Two last rounds repair the routed design. Each is timed on the sign-off
command's own extraction of the layout that it starts from (``signoff run
--only parasitics`` on its DEF), because the flow's extraction read the
thinnest hold of release 1.1 46 ps better than sign-off did, and so no
repair had seen it. Sign-off counts slew and load on every net, the scan
enable tree among them, so a round lifts the case analysis on ``scan_en``
and ``test_mode`` while it counts and repairs limits, with 10% of slew and
5% of load in hand for the wires that it adds, and repairs hold to 0.08 ns
at ff. The unchanged cells are locked while the new and resized ones are
legalized, the wires of every net on a changed cell are removed, and the
router routes them again. A round with no broken limit and hold above its
margin changes nothing. Filler cells then close the rows.

Setup is repaired after the tree and on the global routes to 2.3 ns of
slack, not to zero. Release 1.2 aims at +2.0 ns in ``func`` at ss after
sign-off extraction, and a repair to zero left +1.61 ns on a long path of
the demapper between flops 0.59 ns apart on the tree.

Placement, the clock tree stage and the global route stage repair the
trees of ``scan_en`` and ``test_mode`` the same way, with their case
analysis lifted and the fanout budget of 24 set, since they are constant
in both modes and would otherwise keep all their loads. Before release
1.2 only placement did, and the repairs after the tree left nets of up to
37 pins on the tree. Every port but the clocks and the
constant inputs gets a buffer. The tie cell and ``and2_0`` keep a free site on
each side at every legalization, because their NPC shapes leave a notch
narrower than 0.27 um (rule npc.2) beside some neighbours, such as
``o21ai_0`` left of ``and2_0``. Every such pair among the library's cells,
mirrored or not, holds one of the two.

The final stage writes the database, the DEF and the netlist. The sign-off
command then extracts the final DEF (``signoff run --only parasitics``),
and the final timing report (``make final-timing``), the clock report and
the Gray report are read on that extraction. The GDS is the final DEF
streamed by KLayout with the platform's layer map, the kit's cell layouts
and the SRAM's layout. The pin shapes of the top cell are copied from the
pin datatype (16) to the drawing one (20), so that a wire that ends on a
pin ends on metal.

Correlation with sign-off
-------------------------

Up to release 1.3 the final stage timed the layout on the router's own
extraction, with the same max and min rule files that sign-off uses, and
read func setup at ss 155 ps below sign-off (run 20). Timed by the same
script on each set of parasitics, the layout gives the whole gap, so it
lies in the parasitics alone and not in the corners, derates or
constraints of the timing.

The path that the router's extraction put worst runs from stream 0's
control FIFO head register (``head_q[23]``) through 27 cells to the
filler's ``dist0_q[0]``. Its 23 signal nets, 540 um of wire with 157 vias,
carry 110.5 fF on the router's extraction against 95.1 fF on the
sign-off's, 16% more. Every cell on the path is 4 to 25 ps slower, 276 ps
in all, and the path reads +2.572 ns against +2.844 ns. The excess is a
fixed load at each via and pin contact. On the 8,347 two-pin nets that
run on met1 alone, the router's extraction adds 0.23 fF per net at the same
load per micron (0.144 against 0.141 fF/um), and on the two-pin nets that
run on met2 with four vias it adds 0.37 fF. The median signal net
therefore reads 18% heavier, and all signal nets together 3.8% heavier.

Long met3 and met4 wires go the other way, with 12% less coupling. The
upper levels of the clock trees, on those layers with their wider spacing,
read 11% light (``clknet_2_2_0_core_clk`` 174 fF against 234 fF), so both
clock arrivals on the path come 140 to 160 ps early. Launch and capture
share the trunk, and the clocks move the path's slack by 1 ps, but the
insertion that the clock report measured came 124 ps early (*Clock
trees*).

The final timing now reads the sign-off's extraction. On run 23's layout
(run 20's, to the byte) the final stage and the final timing, rerun in a
trial with run 23's sign-off extraction, agree with sign-off within 2 ps:

===============  ============================  ============  ========
figure (ns)      router's extraction (run 20)  final timing  sign-off
===============  ============================  ============  ========
func setup, ss   +2.572                        +2.729        +2.727
func hold, ff    +0.129                        +0.129        +0.129
shift setup, ss  +2.790                        +2.806        +2.806
shift hold, ff   +0.097                        +0.105        +0.105
===============  ============================  ============  ========

The limit checks between the routed repair rounds still use the router's
own extraction, whose extra load on short nets errs towards more slew and
load, not less.

Routing margin
==============

Before detailed routing we judged floorplans by the global router's
overflow against its adjusted capacity, the tracks left after the layer
adjustments above. By that measure the side strips have little room to
spare. In run 8 we counted the nets that the router's guides take across a
cut through each strip, on the sign-off placement:

=======================  ====  =========================================
Cut                      Nets  Adjusted tracks across the cut
=======================  ====  =========================================
west strip, y = 1040 um  438   about 395, vertical
east strip, y = 1040 um  593   about 590, vertical
south strip, x = 372 um  425   about 330, horizontal, in the gcell column
                               of a met4 strap pair (about 470 elsewhere)
=======================  ====  =========================================

The west strip carries the lane buses and the write data on their way
south, and the east strip the read data of all eight SRAMs. In the south
strip the via stacks under each met4 pair take about a third of the
horizontal tracks of their gcell column. After the clock tree the global
route exceeds the adjusted capacity by 1,432 tracks on 1,296 gcell edges,
nearly all of them in the strips, and every one of those edges still has
free real tracks (run 10, the layout of runs 7 and 9). met2 takes 854 of
the 1,432, and the timing repairs on the global routes leave 1,347. On the
netlist of run 11 the excess after the tree was 971 tracks on 901 edges,
and 1,415 after the repairs, again all on edges with free real tracks. In
release 1.2 the excess after the tree was 4,674 tracks and 5,395 after the
repairs (run 16), and the detailed router still converged with no
violation.

The strips therefore route on part of the tracks that the adjustments
hold back, and what is left of those is their routing margin. A gcell is
6.9 um, and its column holds 15 met2 tracks and 7 or 8 met4 tracks, of
which the global router counts 15 or 16. Across the west cut that makes
about 550 real vertical tracks for 438 nets, and across the east cut
about 830 for 593, though the detailed router also needs part of them to
reach the cell pins. In run 11 the detailed router went from 3,030
violations after its first pass to none after its sixth, and DRC was
clean in runs 7, 9, 10 and 11. Thirteen changes to placement and the grid in
runs 4 and 8 moved the excess between the strips and the corridors
without removing it, so the floorplan was kept.

What carries the excess
-----------------------

Since release 1.3 the global route stage keeps the router's report of its
first route, and ``make congestion`` counts the excess by layer, region
and net. On 1.2's layout (run 16) 3,131 of the 4,674 tracks lay in the
south row, nearly all of them horizontal on met1, in the band under the
south-west SRAMs from x = 200 to 800 um, and most of the rest on met2 in
the west and east strips. The nets through the worst gcells were clock
nets of the gated branches of the write side and the upper levels of the
``core_clk`` tree, and two-pin nets of 500 to 1,000 um between repair
buffers that carry the write side's logic along the row. Every core scan
chain end ran along that row to its port, but the gcells that carry a
scan link over 500 um held only 11% of the excess.

The chains of 1.3 end by their ports, which left the excess where it was.
We then tried the other changes that 1.2 made to the tree stage, each on
two placer seeds, and 1.0's flow on the 1.3 code. Each trial ran from
placement to the first global route on the 1.3 flow of that day (54 or
56 spare groups), and the figures are the excess after the tree in tracks:

======================================================  ======  ======
trial                                                   seed 1  seed 2
======================================================  ======  ======
1.3 flow (chains by their ports)                        4,519   5,100
chains left as placement stitched them                  4,107   4,475
gates copied over 150 um (1.0's rule), builder copies   3,235   3,548
gates copied over 150 um, no builder copies             3,321   3,284
non-default rule on the clock root only                 4,858   4,374
setup repaired to 0 ns of margin                        4,446   5,199
fanout budget on the test ports alone                   3,749   5,760
1.0's copies, chains, margin and fanout rules together  2,208   2,936
1.0's flow on 1.0's netlist (reproduced)                971
======================================================  ======  ======

Only the gate copies moved the excess by more than the spread between
seeds, by about 1,500 tracks, all of it in the south row. They cost clock
power: the trial without builder copies measured 22.12 mW at the workload
against the goal of 22.4 mW (1.2: 19.73), and it left 3,300 tracks. The
fanout budget on the test ports alone let a ``scan_en`` net reach 30 pins.
1.0's rules together came closest, but still at two to three times 1.0's
figure, and without the spares as well they gave 3,409 and 2,813 tracks,
so the spares do not explain the rest. What these trials did not undo
(the 1.1 RTL change and the repairs of the test ports' trees after the
tree) was not separated.
The first build of 1.3 kept 1.2's clock structure, and its excess after
the tree was 4,314 tracks (4,558 after the repairs, run 19), against the
aim of 971, with 2,952 in the south row as the congestion report bounds
it (2,565 under the bank 0 SRAMs). *The south row* below counts what
the row carries and gives the change that release 1.3 made.

The south row
-------------

The south row is the band between the core's lower edge and the lower
SRAMs, 169 um high (up to the SRAMs' edge, their halo included). Under the
bank 0 SRAMs, from x = 178 to 1,059 um, it holds the write side: the
sixteen write staging entries of 128 registers each, the bank request
registers and the logic between them. ``make row-count``
(``scripts/row_count.py``) counts it on the tree's database: the cells in
the row by kind, the nets that cross vertical cuts of it by the logic that
they carry (traced through combinational cells to the registers at both
ends, so that a net between repair buffers takes the kind of its logic),
and the router's excess there. Across a vertical cut the row has 498
horizontal tracks after the layer adjustments, 274 on met1 and 224 on met3
(747 before them).

The cells in the row on run 19's tree database:

====================  =====  ========  =====  ======
kind                  cells  um2       share  pins
====================  =====  ========  =====  ======
registers             1,270  33,726    52%    6,414
clock gates           19     420       1%     76
clock tree cells      212    3,827     6%     424
repair buffers        1,542  9,102     14%    3,084
spare cells           48     546       1%     120
other logic           2,325  17,325    27%    10,699
====================  =====  ========  =====  ======

They fill 43.6% of the row's 149,117 um2. The nets
across the cut at x = 450 um, in the middle of the excess, at the first
global route after the tree on four layouts: release 1.0's flow on 1.0's
code (placer seeds 1 and 2), 1.0's flow on the 1.3 code (seed 1), and the
1.3 flow of run 19 (seeds 1 and 2):

====================================  =====  =====  =====  =====  =====
nets across x = 450 um                1.0/1  1.0/2  code   1.3/1  1.3/2
====================================  =====  =====  =====  =====  =====
data into the write staging           142    141    203    232    242
data out of the write staging         37     40     76     74     48
write select, address and control     133    129    92     92     99
clock, write staging branches         9      15     16     46     52
clock, other gated branches           4      5      1      7      7
clock, ``core_clk`` above the gates   5      11     8      5      2
scan enable, test mode, scan links    8      10     9      12     4
other                                 10     9      12     11     11
all, against 498 tracks               348    360    417    479    465
router's excess in the row (a)        212    246    745    2,565  2,273
whole excess after the tree           971    4,506  2,185  4,314  5,298
====================================  =====  =====  =====  =====  =====

(a) After the tree for the 1.3 flow. 1.0's flow kept only the report of
its repaired route, so its three figures are after the repairs.

The excess in the row is the sum of usage over capacity of its gcells in
the router's report. Of the 421 signal nets at the cut in run 19, 323 are
driven by repair buffers, but they belong to 395 nets of the logic, so the
repairs add few crossings.

Two changes since 1.0 fill the row. The 1.1 RTL change (the peak fill
register) moved the placer to another arrangement of the staging (read
on seed 1): with 1.0 the four 32-bit columns of each entry lay mixed along
the row, and since
1.1 the columns that feed the SRAMs of columns 1 and 3 lie in the row and
those of columns 0 and 2 in the west strip, so the data into the staging
crosses the row (142 to 203 and more nets). 1.2's clock structure then put
each staging entry's gate at the mean of its 128 registers. That point
lies inside the south-west SRAM, so legalization put all sixteen gates on
the SRAM's lower edge, and each entry's branch ran from there along the
row and up the west strip: 46 to 52 branch nets cross the cut, against 9
to 16 with 1.0's gates copied over 150 um.

The clock nets route on met3 and met4 only, so each one that runs along
the row takes one of the 224 met3 tracks at every gcell on its way. The
router routes in two dimensions first and assigns layers after, so where
the nets that cross a gcell exceed its capacity the excess falls on met1,
the layer with the least room: a gcell in the row keeps 14 to 17 of its 20
horizontal tracks, the cells' own met1 shapes and pins taking the rest,
while the halo band under the SRAMs keeps all 20. The clock does not crowd
particular gcells. In run 19's report the row's overflowing gcells list
at most two clock nets for 65% of the row's excess, and five or more for
18%, nearly half of that in the halo band at y = 172.5 um where the gates
stood. It takes its
share of the row's tracks along the whole length, 58 of 479 nets at the
cut.

The trials that separate these changes ran from placement to the first
global route after the tree, on placer seeds 1 and 2, and give the excess
after the tree in tracks:

============================================================  ======  ======
trial                                                         seed 1  seed 2
============================================================  ======  ======
1.0's flow on 1.0's code (release commit ``f359d1b``)         971     4,506
1.0's flow on the 1.3 code (the 1.1 RTL change)               2,185   862
1.3 flow of run 19                                            4,314   5,298
1.3, no repair of the test ports' trees after the tree        4,099   5,130
1.3, no spare cells                                           3,997   5,187
1.3 with 1.1's tree rule (copies over 150 um, builder's)      3,739   2,366
============================================================  ======  ======

The aim of 971 tracks was one placement of 1.0's flow. On seed 2 the same
flow and code exceed by 4,506 tracks after the tree and 4,017 after the
repairs, and about 2,900 of the latter lie in the east strip. In the south
row 1.0's reports after the repairs held 212 and 246. The test ports'
repair and the spares move the excess by less than the spread between
seeds. Without the test ports' repair after the tree the route stage's
repair does the same work, and the excess after the repairs differs by
+103 and -88 tracks.

Fixes in the row
~~~~~~~~~~~~~~~~

Each fix was judged at the first global route after the tree on seeds 1
and 2, and those given an insertion below were built to the end and timed
with the clock report (routed, the flow's extraction, ss_100C_1v60).
The excess after the tree and after the repairs, in tracks, and the
``core_clk`` insertion at ss against its 3.5 ns limit:

================================================  ============  ============  ============
trial (seed 1 / seed 2)                           after tree    after repair  insertion ns
================================================  ============  ============  ============
1.3 flow of run 19 (builder's gate copies)        4,314/5,298   4,558/4,676   3.466/3.488
gate per SRAM column, builder's copies            4,498/9,274   6,543/8,796
gate per SRAM column, no builder copies           4,674/5,687   5,591/7,585
gates split by span (300 um), builder's copies    4,992/4,127   4,503/4,095
gates split by span, no builder copies            3,608/3,062   4,086/3,654   3.806/3.370
span, column-feeding gates only, no builder's     1,901/3,000   2,147/4,000   4.249/3.728
span, column-feeding gates only, builder's        2,730/3,830   5,246/3,471
span 600 um, column-feeding gates, builder's      4,385/3,934   4,263/3,579   3.603/3.650
south row held to 0.35 of cells                   2,022/8,751   5,653/8,700
row held to 0.35, span, no builder copies         1,140/9,043   5,093/8,806
gates at the register nearest their median        4,301/5,936   4,324/5,427   3.441/4.569
median and span, no builder copies                2,676/2,665   2,997/3,412   3.784/4.284
clock cells of size 4 and up                      4,477/5,100   4,868/5,274   3.897/3.677
size 4 and up, span, no builder copies            4,639/3,213   3,847/3,298   (b)/3.807
================================================  ============  ============  ============

(b) The routed repairs of seed 1 ended with limits still broken, so that
layout was not finished.

The ``core_clk`` skew at ss on the same layouts ran from 0.35 to 0.82 ns
against its 0.6 ns limit (run 19's flow 0.514 and 0.433 ns, the span split
0.644 and 0.512 ns). Every layout that missed the skew limit also missed
the insertion limit. Clock power was read on the released layout alone,
19.44 mW at the workload against 19.48 mW in run 19, since the trial
layouts were not kept.

- *A gate for each SRAM column.* Each gate whose registers feed more than
  one SRAM column, found by query (the SRAM inputs that a register's
  output reaches through logic and at most two more registers), gets a
  copy for each further column, placed at that column's registers
  (``gate_split column``). On seed 2 the staging columns 1 and 3 lie side
  by side along the row (x = 300 to 1,000 um), so their copies doubled the
  branches over the same gcells: 95 clock nets crossed the cut against 61.
  Rejected.
- *Gates split by span.* Each gate whose registers spread over 300 um is
  split by location, halving the longer side of each share until it fits
  (``gate_split span``). The staging branches across the cut went from 46
  to 16 (seed 1) and 13 (seed 2), and the row's excess from 2,565 and 2,273
  to 1,801 and 867 tracks. With the tree builder's own copies as well the
  excess rose again. Without them it fell on each of four seeds, and on
  seeds 3 and 4 from 2,403 to 2,083 and from 5,261 to 4,094 tracks. The
  same split for the gates that feed SRAM columns alone (the write side)
  left the read side's deep branches to the tree, which came to 3.73 to
  4.25 ns.
- *The row's density.* A partial blockage held the global placement to
  35% of cells under the first two SRAM columns (``row_density``). The row
  emptied, but the write side moved up the west strip, which overflowed
  instead (over 4,000 tracks there on seed 2), the spare sweep needed
  63 groups against the 60 planned (the trial allowed 66), and the tree
  builder's own latency came to 3.40 to 4.08 ns. Rejected. The spare cells in
  the row are 48 cells and 1% of its cell area, too few for moving them to
  its edges to matter.
- *The long nets.* The nets that cross the row are the logic's own: 395
  of them for 421 crossings. The 128 bits of each bank's write data must
  cross once per bit to the bank 1 columns whichever register carries
  them, and a bank request register placed at its SRAM column turns one
  crossing output into one or two crossing inputs (the bank's request
  takes the head words of both streams). No trial was made.

No change held the ``core_clk`` insertion limit on both seeds, and the
insertion moved between seeds by more than any change moved it. The tree
builder pads every branch to the deepest that it finds, and its
own latency on the 1.3 flow was 3.05 to 4.11 ns over seeds 1 to 4, and
3.05 to 4.33 ns with the span split, 0.32 to 0.50 ns below the routed
insertion. The 1.3 flow of run 19 met the 3.5 ns limit on seeds 1 and 2 by
34 and 12 ps, missed it on seed 3 (4.123 ns) and failed its routed repairs
on seed 4; the span split met it on seed 2 by 130 ps and missed it on
seeds 1, 3 and 4 (3.806, 4.831 and 4.247 ns). Neither structure holds the
limit on every placement, and the flow's seed is part of the release.

Release 1.3 splits the gates by span, without the builder's copies, and is
placed on seed 2. In its release run (run 20) the excess after the tree is
3,062 tracks and 3,654 after the repairs, the ``core_clk`` insertion at ss
3.370 ns with 0.512 ns of skew, the clock power 19.44 mW, and every other
aim that 1.3 holds is met. The overflow aim of 971 tracks is still missed
and stays in ``signoff/pending``. Of the 3,062 tracks, 867 lie in the south
row under the bank 0 SRAMs and 1,798 vertical in the east strip (``make
congestion``), where the read side's data fills the strip on this
placement. The east strip held about as much with run 19's flow on seed 2,
and none of the fixes above was aimed at it.

The east strip
--------------

The east strip is the band between the east SRAM column and the core's
east edge, 251.8 um wide with the halo and 1,828 um tall, and it holds the
read side. The read data leave every SRAM on its east face (``dout1``).
The capture registers of the two east SRAMs stand at the strip's west
edge, and those of the other six stand by their own faces in the
corridors, so their data reach the strip through the channel between the
rows or through the north and south strips. Lanes 0 and 1 of the 128-bit
word come from the north row, whose read faces run from y = 1,133 to
1,520 um, and lanes 2 and 3 from the south row (324 to 711 um). Each of
the two streams keeps seven read-ahead words (1,792 registers in all), and
any lane of a word can go to any of the four slots of either port. The
port pins are fixed by the footprint from y = 731 to 1,609 um, in bands by
slot (slot 1 lowest, then slots 2, 3 and 0), with the K, chunk end and
handshake pins above them.

``make strip-count`` (``scripts/strip_count.tcl``) counts both side strips
on the tree's database, as ``make row-count`` counts the south row: the
nets that cross horizontal cuts of the strip, by the logic at their ends
(traced through combinational cells, so that a net between repair buffers
takes the kind of its logic), against the strip's tracks, and the router's
excess in the strip between the cuts. A pin outside the strip counts at
the height where its wire can enter the strip, through the channel or the
north or south strip, whichever is nearest. Across a horizontal cut the
east strip has 591 vertical tracks after the layer adjustments: 356 of
met2's 547, and 236 of met4's 274 less the 12 under its two strap pairs.
The west strip has 397. The count fails on a router's report that names
nets the database lacks or is cut off inside a record, and ``make
strip-count-bad`` sees it refuse a cut one.

The nets across y = 1,322 um, the middle of the north row, on release
1.3's layout (the 1.3 flow on its own code, placer seed 2, which gives run
20's route after the tree again) and on the 1.4 code with the flow as it
stood (seeds 1 and 2, trials of release 1.4):

=========================================  =====  =====  =====
nets across y = 1,322 um                   1.3/2  1.4/1  1.4/2
=========================================  =====  =====  =====
read data of SRAM column 0 (lane 0)        18     34     28
read data of SRAM column 1 (lane 1)        26     28     29
read data of SRAM column 2 (lane 2)        18     29     27
read data of SRAM column 3 (lane 3)        16     24     27
read-ahead words, ring to heads            14     7      13
slot data, read-ahead words to repackers   123    109    130
repackers, stage to stage                  62     34     29
repackers to ports                         23     3      8
fill decisions to repackers                129    85     75
loads and selects of the read-ahead words  58     40     51
control FIFOs                              17     16     18
other read side control                    48     37     45
read requests, register block              18     11     14
clock                                      34     13     24
scan enable, test mode and scan links      28     21     17
other                                      2      2      1
all, against 591 tracks                    634    493    536
most at any of five cuts                   634    506    555
router's excess in the strip               1,799  30     126
whole excess after the tree                3,062  893    2,006
=========================================  =====  =====  =====

The fill decisions are the slot offsets, ranks and line starts of the
fillers, whose nets reach the slot selection and the repackers' assembly
stage through trees of repair buffers along the strip. On 1.3's layout the
words of both streams lay mixed along the whole strip and the repackers
along the port pins, and the excess lay between y = 922 and 1,609 um
(1,695 of the 1,799 tracks), where the slot data, the fill decisions and
the repackers' own stages all run. The 1.4 code (the register block's
read-only error of release 1.3.1 folded into the RTL) moves the placement:
on both seeds the placer puts stream 1's words above stream 0's, the strip
carries 493 and 536 nets across that cut, and its excess falls to 30 and
126 tracks. The whole excess moved to the west strip (661 and 1,226
tracks) and the south row (136 and 358 by ``make row-count``). The west
strip carries at most 344 and 359 nets across a cut against its 397
tracks, 87% and 90%, against 86% and 94% for the east strip. Shared by
their fullest cuts on the three layouts, the west strip would get 37% to
41% of the side width (39% on average) against the 40% that it has, so
both strips are short of tracks, not one of them.

Fixes in the strip
~~~~~~~~~~~~~~~~~~

Each fix was judged at the first global route after the tree on placer
seeds 1 and 2, with setup at ss from the global route stage's report and
the ``core_clk`` insertion and skew at ss from the clock report on the
tree's database (placement parasitics). The excess after the tree in
tracks, the worst setup in ns and the insertion in ns, seed 1 / seed 2, all
from trial builds of release 1.4:

================================================  ===============  ===========  ===========
trial (seed 1 / seed 2)                           after tree       setup, ss    insertion
================================================  ===============  ===========  ===========
1.4 flow as it stood                              893/2,006        2.752/2.404  4.294/4.979
capture registers at the channel                  2,246/1,763      2.861/1.310  4.607/3.914
read-ahead words held by row (placement regions)  105,192/115,243  0.459/(a)    3.975/(a)
read-ahead words by the read faces of their row   5,603/5,076      1.316/2.511  3.676/3.874
read-ahead words in a block at the port pins      32,183/39,754    -0.443/(a)   3.916/(a)
column corridors at 76%, west strip 39%           738/1,667        2.770/1.053  4.140/3.847
bank corridor at 80%, west strip 39%              (b)/401          (b)/2.233    (b)/3.411
the same with 62 spare groups                     1,226/1,189      2.984/1.709  4.066/4.292
bank corridor at 76%, west strip 39%              234/429          2.422/2.514  4.006/4.224
================================================  ===============  ===========  ===========

(a) Stopped after the first route. (b) The placement stage stopped: the
registers needed 61 spare groups against the 60 planned.

- *Read data through the channel.* The capture registers of the six SRAMs
  west of the strip were placed at the channel's edge below or above their
  read faces instead of beside them (``read_capture channel``), so that
  all their data would reach the strip along the channel, at the height
  of the port pins, and none through the north and south strips (the
  count puts 47 to 51 nets of lane 0 across y = 1,609 um). The strip's
  excess rose to 418 and 172 tracks and the whole excess to 2,246 on
  seed 1, and on seed 2 the worst setup fell to 1.310 ns, a recovery path
  of the core reset. Rejected.
- *Read-ahead words by the SRAM row that they read.* Lanes 0 and 1 of
  every word were held to the strip's north half and lanes 2 and 3 to its
  south half. As placement regions this failed at once: the placer keeps
  every other cell out of a region, so the repackers and the fill logic
  were pushed into the north and south strips and the words packed into
  the strip's corners. Placed instead by rule beside the read face of
  their lane, each bit at the height of its ``dout1`` pin with the
  fourteen words of both streams side by side (``reader_place row``), they
  took the read data off the middle cuts (0 to 7 nets a lane), but the
  slot data rose from 130 to 312 and 336 nets at y = 1,322 and 922 um,
  since every slot of both ports takes every lane, and the strip's excess
  came to 5,133 and 4,652 tracks. Rejected.
- *Read-ahead words at the port pins.* The opposite arrangement puts every
  lane of a bit in adjacent rows, bit by bit, in a block centred on the
  port data pins (``reader_place ports``), so that the slot selection is
  local. It drew the read data and the slot data of both streams into one
  block about 170 by 350 um, whose gcells overflowed by 28,630 tracks on
  seed 1. Rejected.
- *The strip's width.* The count leaves no width to move between the side
  strips, so the width must come from the corridors, within the
  utilization check's 1.5 points and the frozen ``osd_in`` and
  ``osd_out`` pins above and below the bank corridor. With every corridor
  between columns at 76% of its tracks and the west strip at 39% of the
  side width, the east strip grew to 270.0 um (633 tracks) and the excess
  fell on both seeds, but the corridors between the columns of a bank, now
  44.2 um, overflowed by 140 and 378 tracks, and setup on seed 2 fell
  to 1.053 ns on one lane-to-deskew path, a ``nand4_1`` that the repairs
  left on 0.05 pF. The bank corridor alone at 80% (176.2 um) needed 61
  spare groups on seed 1, and with 62 groups it overflowed by 364 tracks
  there.
  The bank corridor alone at 76% (185.4 um), with the corridors beside the
  columns as they were, kept every corridor within 5 tracks and gave the
  lowest excess of all the trials.

The bank corridor can be filled further than the others, because 257 of
its 332 nets are ``osd_in`` to ``osd_out`` bits that run straight down it
between mirrored pins, one track each, while the corridors beside the
columns carry nets that turn into the SRAM faces and the wrapper
registers there. The OSD pins span 1,060 to 1,260 um as release 1.0 put
them, and the narrower corridor now runs from 1,061 to 1,247 um, so 17
bits step at most 13 um sideways in the north and south strips.

Release 1.4 sizes the bank corridor at 76% of its tracks and gives the
west strip 39% of the side width (``bank_track_use`` and
``west_strip_share``). Its figures against the flow as it stood, seed 1 /
seed 2:

=======================================  ==============  ==============
figure                                   as it stood     release 1.4
=======================================  ==============  ==============
strips west and east (um)                168.36, 252.50  170.66, 265.84
utilization at the floorplan             45.9%           45.3%
excess after the tree                    893/2,006       234/429
excess after the repairs                 1,636/1,995     222/3,016
east strip's excess                      30/126          20/21
west strip's excess                      661/1,226       53/98
south row's excess (``make row-count``)  136/358         67/197
setup at ss, global routes (ns)          2.752/2.404     2.422/2.514
hold at ff, global routes (ns)           0.093/0.102     0.109/0.100
``core_clk`` insertion at ss (ns)        4.294/4.979     4.006/4.224
``core_clk`` skew at ss (ns)             0.260/0.276     0.223/0.331
spare groups needed of 60                56/55           57/59
=======================================  ==============  ==============

Both seeds now meet the aim of 971 tracks after the tree, and the south
row and hold improve on both. Setup on seed 1 is 0.33 ns lower and still
above the 2.3 ns to which the repairs work. On seed 2 the repairs on the
global routes raise the excess to 3,016 tracks, 1,287 of them in the south
strip, against 1,995 before, and the detailed router still routed that
layout with no violation: 6,785 after its first pass, none after its
fifth. These trials ran with release 1.3's tree and its 60 spare groups,
and the insertions in the table are that tree's. With the trunk and the
340 spare groups of release 1.4 the same floorplan gives 866 to 1,102
tracks after the tree on seeds 1 to 4 (run 24, *Placer seeds*), and the
repairs at global route raise three of them to about 4,000. Those repairs,
and not the strips' room, now set the excess that the detailed router
meets.

Release 1.1 ECO
===============

This section describes the layout of release 1.1, which stays buildable
from its release commit. Release 1.1 built the ``EB_PEAK`` register into the routed 1.0 layout with
every 1.0 cell locked. Each new cell was first placed at the mean of the
cells it connects to, with the 1.0 ones counted three times, and then
legalized into free sites, the fillers lifted and put back wherever no new
cell took their sites. Most of the 449 new cells stand in the north strip
between the deskew and the register block, where the peak registers sit
beside the read select, with three leaf buffers of their own on the input
net of the nearest 1.0 leaf buffer. A few repair buffers stand along the long
nets that the new loads joined. The utilization at the end rose from 57.7%
to 57.9% (run 14), and the outline, pins and power grid are those of 1.0.

Checks
======

``make check-floorplan`` holds the design to this plan: utilization at the
floorplan within 1.5 points of 46%, the halos and corridor blockages, the
pin edges, the orientation and faces of every SRAM, the banks, the nine
chains traced from ``scan_in`` to ``scan_out``, the ``scan_en`` tree, and
the layers of signals, pins and power. ``make check-floorplan-bad`` damages
a copy of the placed design (an SRAM turned back, a lane pin moved east,
the channel's blockage removed, a chain cut, a lane chain rewired to end on
a synchronizer, thirty clock gates' test enables on one net) and passes
only if the check reports each of these faults, at the placed stage and at
the routed stage. The routed stage holds the final layout to the same
rules, the ``scan_en`` tree's fan-out budget of 24 loads and that of the
clock gates' test enable nets among them.

