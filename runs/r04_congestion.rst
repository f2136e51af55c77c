===================================================
Run 4: global-route congestion after the clock tree
===================================================

Run 3 left the global route after the clock tree 4,765 tracks over the
adjusted capacity, while detailed routing came out clean. This run tried
seven changes, each judged at global route after the tree and its repairs
with the same netlist (43,163 cells after synthesis), at 8 threads unless
noted. The first row is commit ``505aa49`` (routed repair stage, scan
enable tree, output buffers, NPC padding), which is the base of the others.

=====  ==========================================  ========  =========  ===========  ===========
step   change                                      overflow  after      core_clk     core_clk
                                                   (tracks)  repair     placed (ns)  groute (ns)
=====  ==========================================  ========  =========  ===========  ===========
base   ``505aa49``                                 3,199     3,114      not kept     +1.314
A      met4 pairs every 162.84 um, one per         1,209     1,442      +0.411       +1.716
       corridor (kept, ``115d174``)
B      A, no repair inside global placement        3,315     4,098      -0.982       +0.488
C      A, one site of padding each side of every   1,862     3,955      -2.835       +1.338
       cell in global placement
D      A, write staging of 4 words in place of 8   2,925     7,276      +0.143       +1.196
       (4 threads)
E      A, 200 rounds for the router in place of    1,209     1,442      +0.411       +1.716
       its default
F      A, placer density held to 0.65 while it     862       1,151      +0.412       +1.893
       makes room for wires (kept)
G      F, met4 pairs every 325.68 um               1,993     1,855      -0.025       +1.722
=====  ==========================================  ========  =========  ===========  ===========

The placer's seed moves these figures as much as the changes do, so A and
F were also run with seeds 2 and 3:

=====  ======  ========  =========  ===========  ===========  ==========
step   seed    overflow  after      core_clk     core_clk     wire (m)
                         repair     placed (ns)  groute (ns)
=====  ======  ========  =========  ===========  ===========  ==========
A      1       1,209     1,442      +0.411       +1.716       6.56
A      2       970       1,594      +0.386       +1.896       6.57
A      3       2,225     2,808      +0.757       +1.169       6.60
F      1       862       1,151      +0.412       +1.893       6.44
F      2       949       1,689      +0.651       +1.139       6.44
F      3       2,204     2,734      -0.424       +0.582       6.54
=====  ======  ========  =========  ===========  ===========  ==========

Where the overflow lay
======================

In the base run 706 of the 890 tracks of the south strip's horizontal
overflow, and 109 of 139 in the north strip, sat on the gcell columns of the
met4 strap pairs. The via stack that joins a strap to each rail takes about
half the met3 tracks of its gcell column, and the north and south strips
carry their traffic east-west. Change A keeps a pair every 162.84 um over
the strips, where the old grid had one every 54.28 um, and gives each
corridor between SRAM columns a pair of its own in its middle, since the
rails there end at the SRAM halos. met1 fell from 805 to 172 tracks, met2
from 1,900 to 908 and met3 from 293 to 72. The IR drop had been 0.03% at the
old pitch, so the grid has ample margin for this.

After change A the overflow is vertical and local: the west strip beside the
lane pins, where the timing-driven placer packs each lane's elastic buffer
entries against the pins (a 20 um column reads over 100% of its area in
cells), the south-west corner where the write side turns from the west
strip into the south strip, the port registers by the port pins in the
middle of the east edge, and the south mouth of the column corridor
between ``u_sram_b0_c2`` and ``u_sram_b0_c3``. The router reports that
every one of the 1,110 gcell edges over the adjusted capacity still has
free tracks, and 0.8% of the die is above 100% of what detailed routing can
fill (tightest area at (82.8, 207.0) to (110.4, 234.6) um).

What did not help
=================

- B: without the buffering and sizing that global placement does for
  timing, the later repairs buffered more, the wires grew from 6.56 to
  7.15 m, and placed slack fell from +0.411 to -0.982 ns.
- C: padding every cell spread the whole strip area, and the placed
  netlist missed timing by 2.8 ns, so the repairs after the tree added
  the overflow back.
- D: four staging words are enough at two streams (the specification's
  search found at most three), and the staging is 2,048 flops in the
  south-west quarter. Synthesis gave 41,107 cells, but the floorplan keeps
  46% utilization, so the die shrank to 2383.3 x 1833.3 um and the strips
  narrowed with it, and the overflow rose. The RTL was left as it was.
- E: the router ends its rounds once no gcell edge is short of real
  tracks, so more rounds changed nothing.
- G: halving the strips' met4 pairs once more moved the placement so much
  that the wires grew by 6% and the overflow doubled. One seed only, so
  this says little either way, and the grid stayed at 162.84 um.

Change F
========

To make room for wires the placer swells the cells in congested gcells
and raises its density target to fit them, to 0.79 in run A. It then
packed the lane elastic buffer entries against the lane pins above 100% of
a 20 um square. Holding that target at 0.65 lowered the overflow on each of
the three seeds (by 29%, 2% and 1%) and shortened the wires on each, while
timing moved both ways, so it is kept with seed 1.

Result
======

Changes A and F are kept. With seed 1 the overflow after the tree is 862
tracks against the adjusted capacity and none against the real tracks, and
the detailed router routes the design without violations. The target of no
overflow at global route is not met.
