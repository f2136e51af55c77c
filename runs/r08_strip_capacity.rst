==============================================
Run 8: routing capacity of the edge strips
==============================================

Run 7 passed sign-off with the global route after the clock tree 1,432 tracks
over the adjusted capacity (1,347 after its repairs), none over the real
tracks. This run looked for the cause on a new machine and tried six more
changes, each taken from synthesis to global route at 8 threads.

The clean checkout of ``f958017`` gave run 7's figures again on the new
machine: placed ``core_clk`` slack +0.412 ns, overflow 1,432 and 1,347.

Where the overflow lies
=======================

We split the die into the four edge strips and the SRAM array with its
corridors, and summed the router's congestion report by region and
direction (tracks over the adjusted capacity, after the repairs):

======  ==========  ==========  ==========  ==========  ========
seed    west        east        south       north       array
        vertical    vertical    horizontal  horizontal
======  ==========  ==========  ==========  ==========  ========
1       665         163         276         134         11
2       326         543         358         88          166
3       286         816         203         142         113
======  ==========  ==========  ==========  ==========  ========

By layer, met2 takes 854 of seed 1's 1,432 tracks and is 70.7% used over
the die, against 44% to 50% on met3 and met4. The overflow does not follow
cell density. Over 20.7 um bins, 72% of it lies in bins between 30% and 60%
full, and 4% in bins above 90%.

We wrote the router's guides and counted the nets that cross a cut line
through each strip:

===============================  =====  =====================================
cut                              nets   adjusted tracks across the cut
===============================  =====  =====================================
west strip, y = 1040 um          438    about 395 (25 gcells of 15 to 16)
west strip, y = 207 um           433    about 395
east strip, y = 1040 um          593    about 590
south strip, x = 372 um          425    about 470, 11 to 14 a gcell (about
                                        330) in the column of a met4 pair
===============================  =====  =====================================

In the rows of the west strip that overflow, every gcell column from the
die edge to the SRAM halo carries 9 or 10 wires on met2 and 6 to 8 on met4,
which is all the router allows. The west strip carries the lane buses into
the deskew stage and the write data from the front end down to the write
side and the south strip, and the east strip carries the read data of all
eight SRAMs to the port registers. Both are short of vertical tracks for
their buses, by about 10% in the west and at the limit in the east. In the
north and south strips the via stacks under each met4 pair take about a
third of the horizontal tracks of their gcell column.

Changes tried
=============

=====  ==============================================  =====  =========  ======  =======
step   change                                          seed   overflow   placed  groute
                                                              (repair)   (ns)    (ns)
=====  ==============================================  =====  =========  ======  =======
base   ``f958017``                                     1      1,347      +0.412  +1.772
base                                                   2      1,606      +0.651  +1.755
base                                                   3      1,709      -0.424  +1.234
H      west strip share 0.46 (193.66 and 227.20 um)    1      2,010      +0.095  +1.896
I      transition limit 1.5 ns, the library's, in      1      2,169      +0.915  +0.566
       place of 0.75 ns
J      placement trades slack beyond the target for    1      1,685      +0.003  +0.249
       cell area
K      placer sees the layer adjustments, routing      1      4,841      +1.012  +0.909
       target 0.95
K                                                      2      3,170      +0.619  +0.504
L      met4 pairs only in the corridors and in the     1      1,605      +0.491  +1.306
       middle of each side strip
L                                                      2      1,476      +0.821  +1.655
L                                                      3      1,224      -0.192  +1.613
M      L, with the side strips beside the array held   1      4,133      +0.385  +0.567
       to 30% in global placement
M                                                      2      2,915      +0.411  +1.280
M      L, side strips at 31%                           1      3,323      +0.595  +0.898
M                                                      2      3,238      -7.422  +1.078
M      L, side strips at 42% (west) and 41% (east)     1      1,129      +0.774  +1.371
M      L, side strips at 46% and 42%                   1      2,019      -3.267  +1.091
M      base grid, side strips at 42% and 40%           1      2,314      +0.606  +1.371
M                                                      2      1,613      -4.074  +0.915
=====  ==============================================  =====  =========  ======  =======

- H: the west strip's vertical overflow fell from 665 to 167, and the east
  strip's rose from 163 to 1,479. The two strips share 420 um, and the
  counts above leave no split that serves both.
- I: buffer area fell from 78,000 to 31,000 um2 and the cell area by 7%,
  but the overflow rose, 791 of it in the south strip. Fewer cells did not
  mean fewer wires through the strips.
- J: the placer spent no less area (the cell area after the repairs rose
  by 2%), placed slack fell to +0.003 ns, and the overflow rose.
- K: the placer swelled cells against the reduced capacity and, held to a
  density of 0.65, packed the rest. Both seeds overflowed more than
  double.
- L: with no met4 pairs over the north and south strips (their rails are
  fed from the corridor and side-strip pairs, 540 um apart at most), the
  horizontal overflow of those two strips fell from 400 to 144 tracks on
  average over three seeds. The side strips and the corridors took most of
  the difference, so the mean total went from 1,554 to 1,435, within the
  spread between seeds. The grid was left as it was.
- M: partial placement blockages over the side strips, removed again
  before legalization, lowered their density during global placement
  (figures are cell density after the repairs; unchanged, the west strip
  stands at 49% and the east at 46%). At 30% the side strips' overflow
  fell to between 10 and 132 tracks a strip, and the cells they gave up
  raised the north and south strips to 66% to 70%, where the south strip's
  horizontal overflow rose to between 1,700 and 3,400. At about 42% the
  south mouths of the two side corridors took 640 to 1,180 tracks of
  north-south traffic. Placed timing also suffered on three of the eight
  runs.

Two checks on the router alone, with seed 1's placement: routing without
timing weights gave 1,330, and a met2 adjustment of 0.30 in place of 0.35
gave 711. The kit flow's default adjustment of 0.2 on every layer gave 11.
Those last two only move the measure, so the flow keeps its adjustments.

Result
======

Nothing was changed. At the 46% starting utilization, with the 1.3:1
outline and corridors sized at 70% of their tracks, the side strips have
about 5 to 10% fewer adjusted vertical tracks than their buses need, and
placement and routing move that shortfall between the strips and the
corridors without removing it. Since every gcell still has free real
tracks and detailed routing was clean in run 7, the target of
no overflow at global route stays missed and listed in the pending list.
The cut counts and region sums were taken with short scripts outside the
repository and were not kept.
