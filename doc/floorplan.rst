=======================
Terceira-MSTB floorplan
=======================

The eight stream buffer SRAMs stand in the middle of the die in two rows of
four, and the logic stands in strips around them: the lane logic west
beside the lane pins, the repackers and port registers east, the APB bridge
and registers north. Corridors between the SRAMs carry the wires that must
cross the array, and only the SRAM wrapper's registers, the two OSD stages
and repair buffers stand in them. The floorplan script
(``flow/floorplan.tcl``) derives every size below from the netlist that it
places, prints it, and the next run recomputes it.

Outline and utilization
=======================

We count utilization as standard-cell area, taps and ties included, over
the placeable core area, which is the core less the SRAMs, their halos and
the corridors. Counted over the whole core the figure would describe the
SRAMs (2.28 mm2) rather than the logic. The target is 46%.

The script counts every flop at the area of its scan twin, since the scan
step swaps them before placement, and adds the taps, which stand one per
28 um of every row, corridors included. From that it solves for the die
that holds the SRAM array and gives 46% at an outline of 1.3:1.

======================================  =====================
Figure                                  Value
======================================  =====================
standard cells with scan flops          559,700 um2
taps                                    30,400 um2
placeable area                          1,281,600 um2
utilization at the floorplan            46.0%
die                                     2377.28 x 1830.56 um
core (10.12 um and 10.88 um margins)    2357.04 x 1808.80 um
strips west and east                    194.12, 193.62 um
strips south and north                  162.42, 162.88 um
======================================  =====================

West and east halve the width, and north and south the height. Neither
the lane and write side logic nor the read side fits its strip at 46%, and
the surplus spreads into the corners of the north and south strips. We
tried strips sized by each side's cell area, which made the west strip
258 um and the east one 130 um. The read side then spilled all round the
array, global routing overflowed by 64,100 tracks against 15,100 with the
halves, and the worst ``core_clk`` slack after placement fell from -3.7 to
-8.3 ns. No strip is narrower than two tap distances and the
halo (36 um), because rows that short get no taps, so no SRAM meets the
core edge.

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
70% of the tracks that remain after the router's layer adjustment. Vertical
corridors run on met2 and met4, and the met4 power straps take three tracks
each. The channel between the rows runs on met1 and met3.

=====  =======  ==========  ================  ======================
Layer  Pitch    Adjustment  Tracks per um     Direction
=====  =======  ==========  ================  ======================
met1   0.34 um  0.45        1.62              horizontal
met2   0.46 um  0.35        1.41              vertical
met3   0.68 um  0.10        1.32              horizontal
met4   0.92 um  0.10        0.87 with straps  vertical
=====  =======  ==========  ================  ======================

The nets are counted in the netlist, on the SRAM faces that open onto each
corridor. Only nets that reach beyond the SRAM count, so the unread
``dout0`` pins drop out.

=================================  ===========================================  ====  =========
Corridor                           Nets along it                                Nets  Width
=================================  ===========================================  ====  =========
between the banks (north-south)    257 OSD bits, one read face (35), one        332   208.38 um
                                   write face (40)
between the columns of a bank      one read face (35), one write face (40)      75    47.38 um
between the rows (east-west)       bank 1 south-row write data (76), bank 0     231   117.30 um
                                   read data (131), read addresses and
                                   controls on the channel faces (24)
=================================  ===========================================  ====  =========

The north row's bank 1 write data reach their SRAMs through the north strip,
which is why they are left out of the channel's count. For example, the bank
corridor needs 332 / (0.7 x 2.28) = 208 um, rounded up to the site grid.

Each corridor and the channel are covered by a soft placement blockage.
The global placer keeps logic out of them, and the legalizer still lets the
registers placed by hand and the repair buffers stand there. Before global
placement the placement script puts each wrapper register that drives the
pins of one SRAM, and each read data capture register, on the free site
nearest its pin. The first OSD stage goes beside the ``osd_in`` pins and the
second beside the ``osd_out`` pins, so the 257 bits run straight down the
bank corridor between them.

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
54.28 um apart) outside the SRAMs, and met5 straps (1.6 um, pairs 54.4 um
apart) across the whole core. After the quarter turn each SRAM's met4 ring
sides run east-west, two per net, 1.74 um wide. The power grid script finds
them from the ring's shapes and lays a met5 strap on each, so every SRAM
joins the grid through its ring. Regular met5 pairs that would crowd a ring
strap are left out. The met5 straps are the block's VDD and VSS pins. The
stage fails if any supply pin is left off its net or the grid.

Scan
====

Every flop is swapped for its scan twin after the floorplan, with its scan
enable on ``scan_en``. After the first global placement nine chains are
stitched by location.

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

Routing layers
==============

Signals route on met1 to met4 and clocks on met3 and met4. Power uses met4
and met5 above the met1 rails.

Checks
======

``make check-floorplan`` holds the design to this plan: utilization at the
floorplan within 1.5 points of 46%, the halos and corridor blockages, the
pin edges, the orientation and faces of every SRAM, the banks, the nine
chains traced from ``scan_in`` to ``scan_out``, the ``scan_en`` tree, and
the layers of signals, pins and power. ``make check-floorplan-bad`` damages
a copy of the placed design (an SRAM turned back, a lane pin moved east,
the channel's blockage removed, a chain cut, a lane chain rewired to end on
a synchronizer) and passes only if the check reports each of these faults.
