=============================
Terceira-MSTB release history
=============================

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub, one
flat sky130hd block (``mstb``) with its core clock at 82.5 MHz at ss. Each
release is a commit that we can check out and build again, and each had a
release run on a clean clone with an empty build folder.
Every figure here names the run that made it, and the run records hold the
report lines behind it.

The RTL was frozen at commit ``0ec143e``. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded with it.

Release 1.6
===========

Release 1.6 is commit ``79ed097``, a new full build on the frozen
footprint that finishes release 1.5's pacing repair. The 1.5 hold lifted
once the stream's level reached ``PACE_LOW``, and the level counts words in
staging and words not yet read ahead. A line whose data came in a burst
reached ``PACE_LOW`` before any of its words was in the read-ahead buffer,
and the stream's slots inside the line were stuffed. A held stream now
stays held until its level is back at ``PACE_LOW`` and its read-ahead
buffer holds its seven words, and a restart holds it at once (*Payload
pacer*; test ``pacing_burst``, which reads UNDERFLOW 6 on 1.5's RTL and 0 on
1.6's; *Design review*, row L10). The specification also states that a
line under 640 bytes can stuff the slot after two control slots of one
stream in a cycle (*Filling a stream's slot*).

The root delay of the ``core_clk`` tree is now chosen from plain buffers
and an ``inv_16`` first inverter as well, and only among pairs whose slews
into the first inverter and the trunk's arms stay within 0.675 ns. With
the clock cells alone a trial of 1.6 had no pair within the band's reach,
and a trial with an ``inv_12`` first inverter broke the slew limit on the
arms (run 29, *Terceira-MSTB floorplan*, *Insertion band*). The
placement stays on seed 7.

Run 30 took a clean clone of ``79ed097`` with an empty build folder and
``NUM_CORES=8``, and made it with the release bars, since the pending list
is empty for the first time since release 1.2::

    SIGNOFF PASS mstb: 31 passed; not applicable: rebuilt, levels, faults
    own checks: all pass (check-floorplan 215, spares 36, Gray 18, clock 32,
    scan-sim 9, xcheck 2, apb-bridge 1)
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

The overflow after the tree is 861 tracks, within the aim of 971, which
1.3 to 1.5 missed.

==========================================  ==================  ==================
figure                                      1.5 (run 28)        1.6 (run 30)
==========================================  ==================  ==================
setup, func, at ss                          +2.857 ns           +2.976 ns
hold, func and shift, at ff                 +0.123 ns           +0.130 ns
``core_clk`` insertion / skew at ss         3.465 / 0.357 ns    3.456 / 0.298 ns
power at the workload, of it clocks         170.76 / 20.91 mW   170.25 / 20.88 mW
``pacing_burst``, UNDERFLOW of stream 0     6 (on 1.5's RTL)    0
overflow after the tree                     1,387               861
spare groups, worst second group            340, 98.1 um        340, 98.2 um
==========================================  ==================  ==================

The release run record (run 30) gives the full table.

Release 1.5
===========

Release 1.5 is commit ``820a8ba``, a new full build on the frozen
footprint that mends seven functional faults of release 1.4, each with a
test that fails on 1.4 and passes on 1.5 (run 27):

- The descrambler used a Fibonacci register whose keys agree with
  DisplayPort's only in the first byte after SR. It now runs the Galois
  form of G(X) = X^16 + X^5 + X^4 + X^3 + 1 (*Terceira-MSTB
  specification*, *Scrambling*; test ``descrambler``).
- The pacing loop's one-slot trim let every stream underflow at a start
  and stopped a stream with a ``RATE`` under one slot below ``PACE_LOW``.
  A stream below ``PACE_LOW`` is now held unless its line has ended
  upstream (*Payload pacer*; tests ``pacing_start``, ``pacing_slow``,
  ``pacing_full``), a change of the plan's pacing loop that had its own
  review (*Design review*, rows L1 to L9).
- A break in the cycles around a pop of old control entries took that pop
  off the new count, and stale words followed the restart. The pops of the
  flush cycle are now dropped too, and the staging count of a restart
  cycle is taken as empty (test ``restarts``).
- A stream moved to the other port while both ports stalled lost its LS or
  sent a word twice. The old port now drops the stream's slots from its
  look-up and decision registers at the edge of the move (test
  ``port_move``).
- Two LS of a stream in one port word carried the chunk count across the
  first (test ``chunk_starts``), and ``RESTART`` missed a restart that the
  same group broke again (test ``restart_count``).
- The APB bridge took its answer from registers that ``core_rst_n`` clears
  between edges. The register block's answer now changes on edges only,
  and the bridge holds it two cycles and ends a transfer that meets the
  reset with ``apb_slverr`` (own check ``make apb-bridge``); the port output
  registers were mended in the same way.

Up to release 1.4 the skew run was judged with ``PACE`` 0 and 1023, so
that neither trim acted, a ``RATE`` 3% below the upstream's and the ports
enabled only after 8 MTPs of buffering. Its lowest level was 62 words, and
it could show neither an underflow nor whether the pacing loop prevents
one, so release 1.4's "no stream underflow" did not show the requirement.
Release 1.5 runs it with ``PACE`` 4 and 20, each ``RATE`` at its stream's
need and the streams started at their first LS with no pre-fill. On 1.4's
RTL that run reads UNDERFLOW 485 and 701, on 1.5's 0 and 0.

The ``core_clk`` tree was built to a ceiling, 3.112 ns in release 1.4. A
root delay now brings it to a band of 3.40 to 3.50 ns at ss, derived from
the port budgets (*Terceira-MSTB floorplan*, *Insertion band*), and the
clock report fails outside it. The strips and spares are 1.4's; the
placement is on seed 7, the nearest of seven to the overflow aim (*Placer
seeds*).

Run 28 took a clean clone of ``820a8ba`` with an empty build folder and
``NUM_CORES=8``::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: all pass (check-floorplan 215, spares 36, Gray 18, clock 32,
    scan-sim 9, xcheck 2, apb-bridge 1)
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

It is released with one miss of our own: the overflow after the tree is
1,387 tracks against the aim of 971. Release 1.4's RTL gives 751 on the
same flow, and each repair alone 1,270 to 3,556, so the floorplan sized on
1.4's netlist is what the new netlist crowds (run 27). The spare reach
that 1.4 missed is met.

==========================================  ==================  ==================
figure                                      1.4 (run 26)        1.5 (run 28)
==========================================  ==================  ==================
setup, func, at ss                          +2.778 ns           +2.857 ns
hold, func and shift, at ff                 +0.094 ns           +0.123 ns
``core_clk`` insertion / skew at ss         3.112 / 0.335 ns    3.465 / 0.357 ns
power at the workload, of it clocks         170.03 / 20.28 mW   170.76 / 20.91 mW
skew run, UNDERFLOW of streams 0 and 1      not shown (pacing   0 and 0
                                            off, pre-filled)
overflow after the tree                     1,077               1,387
spare groups, worst second group            340, 100.1 um       340, 98.1 um
==========================================  ==================  ==================

The release run record (run 28) gives the full table.

Release 1.4
===========

Release 1.4 is commit ``472f3f0``, a new full build on the footprint of
releases 1.0 to 1.3.1. Its RTL, model and bench are 1.3's with release
1.3.1's change folded in, so that a write to a read-only register address
answers with ``apb_slverr`` (*Terceira-MSTB interface*, *Registers*). The
layout changes in four ways:

- ``core_clk`` is carried by a trunk of our own, four levels of
  ``clkinv_16`` from the pin through the middle of the array to 19 taps
  round the ring, and the tree builder builds only below the taps and the
  gates (*Terceira-MSTB floorplan*, *Clock trees*). On placer seeds 1 to 4
  the tree's insertion at ss moves by 0.20 ns (run 24), where release 1.3's
  flow moved by 1.3 ns and met its limit on one seed of four.
- The bank corridor fills 76% of its tracks and the west strip takes 39%
  of the side width, both from a count of what runs along them (*The east
  strip*), which took the overflow after the tree from run 23's 3,062
  tracks to 866 to 1,102 on four seeds (run 24).
- 340 spare groups of ten cells stand so that every register has two
  within 100 um (*Spare cells*), after 1.3.1 found the 150 um rule of 1.3
  too loose.
- The flow's final timing and the Gray and clock reports read the sign-off
  command's extraction, since the router's own read func setup 155 ps low
  (*Routing*, *Correlation with sign-off*).

Run 26 took a clean clone of ``472f3f0`` with an empty build folder and
``NUM_CORES=8``. ``make signoff SIGNOFF_ARGS=--record`` took 58 minutes 12 seconds
and ``make handoff`` 1 minute 48 seconds::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL check-floorplan: 213 passed, 2 failed (the spare reach)
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

It is released with two misses of our own. One register lies 100.1 um
from its second spare group after routing, against the plan's 100 um. The
overflow after the tree is 1,077 tracks against the aim of 971, where the
same flow without the SRAM input buffers gave 866 on seed 1 (runs 24 and
25); that row was listed again after the run. The first release candidate (run 25) also failed the
sign-off's antenna rule at one SRAM address pin and left ``core_rst_n``
unbuffered; both were fixed before run 26.

==========================================  ==================  ==================
figure                                      1.3.1 (run 23)      1.4 (run 26)
==========================================  ==================  ==================
setup, func, at ss                          +2.726 ns           +2.778 ns
hold, func and shift, at ff                 +0.105 ns           +0.094 ns
``core_clk`` insertion / skew at ss         3.494 / 0.527 ns    3.112 / 0.335 ns
                                            (sign-off's
                                            extraction)
power at the workload, of it clocks         169.14 / 19.44 mW   170.03 / 20.28 mW
overflow after the tree                     3,062               1,077
spare groups, worst second group            60, none planned    340, 100.1 um
==========================================  ==================  ==================

The release run record (run 26) gives the full table.

Release 1.3.1
=============

Release 1.3.1 is commit ``f386a0c``. A write to a read-only register
address answers with ``apb_slverr``, where 1.3 ignored it without error. It
was the block's first metal-only change: a script on release 1.3's routed
database wired twelve of its spare cells into the register block and routed
only the changed nets, so every cell kept its place and size and only wires
and vias changed, met5 and via4 not at all. It is released with release
1.3's one miss, the global route overflow aim, which belongs to the base
layout that the change keeps.

Run 23 took a clean clone of ``f386a0c`` with an empty build folder and
``NUM_CORES=8``. It ran ``make signoff SIGNOFF_ARGS=--record`` in 108
minutes 19 seconds, 84 of them in the two sign-off runs, each ended by its
DRC, on a machine slower than run 20's. ``make handoff`` took 2 minutes 37
seconds. The verdicts::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mstb_ro_error: 30 passed; not applicable: rebuilt, levels, faults, record
    handoff: 16 files and mstb_manifest.txt in build/eco/handoff, SIGNOFF PASS of mstb_ro_error

The run rebuilt 1.3's routed database exactly (final DEF SHA-256
``77877572...71dcf174``, as in run 20), and every one of our own checks
passed on the changed layout. At that commit the change was made of these
parts:

- *Terceira-MSTB interface* and *Terceira-MSTB specification* say that a
  write to ``ID``, ``PARAMS``, ``STATUS``, a stream's ``LEVEL`` or
  ``CHUNK``, or an active slot table changes nothing and answers with
  ``apb_slverr``, and give the outcome where such a write meets a table copy
  or a reset.
- ``eco/ro_error.patch`` changed the registers' error decode, the model and
  the bench. ``make`` applied it to a copy of the locked sources under
  ``build/eco/src`` and synthesized the copy as the reference for
  equivalence. The bench's ``read_only`` test ran in the ``apb`` run.
- ``eco/ro_error_gates.tcl`` was the same change in twelve spare gates, by
  hand, and ``eco/ro_error.tcl`` made it on 1.3's routed database, timed on
  the sign-off command's parasitics of that layout. It found the signals by
  the registers that they come from, took the free spare of each kind
  nearest to what the list places it by, rewired it, routed the 25 changed
  nets again and failed on any router, antenna, slew, load or fanout fault.
- ``signoff/mstb_ro_error.toml`` signed the changed layout off under the
  same limits. Its frozen table kept ports, pins, pin order, outline, base
  layers, clock trees, met5 and via4, and its goals allowed no cell added,
  removed, moved or resized and at most 50 nets rerouted.

======================================  ==================  =====================
figure                                  release 1.3         release 1.3.1
                                        (run 20)            (run 23)
======================================  ==================  =====================
setup at ss, func / shift               +2.727 / +2.806 ns  +2.726 / +2.806 ns
hold at ff, func / shift                +0.129 / +0.105 ns  +0.129 / +0.105 ns
new paths, setup at ss / hold at ff     none                +6.308 / +0.364 ns
``core_clk`` insertion / skew at ss     3.370 / 0.512 ns    3.371 / 0.512 ns
cells added, removed, moved, resized                        0, 0, 0, 0
nets routed again                                           37
layers with other shapes                                    mcon to met4, and li1
                                                            by contact pads only,
                                                            met5 and via4 none
spares used / free                      0 / 720             12 / 708
power at the workload, of it clocks     169.1 / 19.44 mW    169.1 / 19.44 mW
IR drop, VDD / VSS                      2.01% / 2.04%       2.01% / 2.04%
worst slew on a net of the used spares                      0.666 ns (limit
                                                            0.75 ns)
======================================  ==================  =====================

The first gate list broke the 0.75 ns slew limit on 14 pins (run 21),
because the address registers drive their logic already and only one spare
group lies within 100 um of them. The list that replaced it keeps every gate
that reads them in that group and drives every long net from a ``mux2``,
``inv`` or ``buf`` (run 22). The change was reviewed twice (*Design review*,
*Review of release 1.3.1*, rows E1 to E13).

Beyond 1.3's list, these were not run or checked:

- The release bars, because of 1.3's overflow.
- Holding met4 and via3. They change on 6 nets, since a net that gains a
  load is routed again whole, and holding those masks would need the new
  branches routed alone.
- Mutants of draws other than the sign-off's. Draw 3 leaves 2 of 30 open,
  and draw 5 fails the bar (*Design review*, row E13).
- A write to the copy of the upstream or port 1 table. The bench aims one
  at port 0's copy only.
- A second fix near the register block. Few spares are left in reach of
  it, since group 33 keeps only its ``buf`` and ``xor2``.

Release 1.4 holds the change in its RTL, model and bench and is a new full
build. Main therefore no longer carries the patch, the gate list, the
change's scripts and configuration, or the mode of the floorplan check and
spare report that judged the used spares against the gate list. They stay in
``f386a0c`` for the next metal-only change to start from.

Gray report
-----------

The Gray report gives every Gray pointer bus from its launch registers to
its first synchronizer stage, in ns, read on the routed design with the
flow's extracted parasitics at ss_100C_1v60 and ff_n40C_1v95 (run 23 on the
changed layout, and run 20 gave the same on 1.3). Spread is the largest
difference in arrival between the bus's bits, against 1.0 ns, and delay is
the longest launch-to-first-stage data delay, against 6.0 ns.

====================  ==========  =========  ==========  =========
bus                   spread, ss  delay, ss  spread, ff  delay, ff
====================  ==========  =========  ==========  =========
lane 0 write pointer  0.021       0.817      0.005       0.251
lane 1 write pointer  0.011       0.822      0.002       0.252
lane 2 write pointer  0.054       0.839      0.015       0.256
lane 3 write pointer  0.075       0.875      0.022       0.268
lane 0 read pointer   0.019       0.751      0.006       0.230
lane 1 read pointer   0.065       0.814      0.019       0.248
lane 2 read pointer   0.037       0.773      0.012       0.237
lane 3 read pointer   0.050       0.784      0.014       0.239
====================  ==========  =========  ==========  =========

The write pointers run from ``gen_lane[n].u_lane_rx.wr_gray_q`` on the lane
clock to ``u_deskew.gen_lane[n].u_sync_wr_gray`` on ``core_clk``, and the
read pointers from ``u_deskew.gen_lane[n].rd_gray_q`` back to
``gen_lane[n].u_lane_rx.u_sync_rd_gray``.

Skew run
--------

The bench's ``skew`` run drives the four lanes with their clocks at
different phases, the full down-spread and eight symbols of lane skew, while
both streams run. In run 23 (the ``bench`` check of the change's
configuration) it printed these figures:

===========================================================  =========================
figure                                                       measured
===========================================================  =========================
lane clock phases, lanes 0 to 3                              0.00, 4.45, 8.16, 6.67 ns
down-spread of the lane clocks                               0.5%
lane skew, earliest to latest lane                           8 symbols
``EB_PEAK``, largest elastic buffer fill, lanes 0 to 3       4, 4, 2, 3 words of 16
                                                             (bound 14)
lowest stream buffer level, 85 reads of ``LEVEL``            62 words
``ALIGN_LOSS`` (an elastic buffer overflow drops alignment)  0
``OVERFLOW``, streams 0 and 1                                0, 0
``UNDERFLOW``, streams 0 and 1                               0, 0
===========================================================  =========================

``EB_PEAK`` is the core's view of each buffer. The lane side can hold up to
5 words more than it shows, so the largest figure, 4, leaves the buffers far
from their 16 entries. The run fails if a lane reads more than the depth
bound of 14 words or reads 0 after carrying traffic.

Release 1.3
===========

Release 1.3 is commit ``fd0c7d5`` and is released with one miss, its global
route overflow aim. Run 20, ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` on a clean clone with an empty build folder, took 26 minutes
45 seconds. It built the layout to GDS and ran the sign-off and our own
checks, and ``make handoff`` built the hand-off set (16 files and the
manifest, 461 MB)::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

The release bars were not used, because the overflow aim is missed and
stands in ``signoff/pending``, which the bars require empty. Every other aim
that the release holds is met. Run 19 was the first build of 1.3 (commit
``ec678dd``), with the spares and chain ends but 1.2's clock structure.

===========================================  ==================  ==================  ==================
figure                                       release 1.2         1.3, first build    release 1.3
                                             (run 17)            (run 19)            (run 20)
===========================================  ==================  ==================  ==================
setup at ss, func / shift                    +2.709 / +3.120 ns  +2.137 / +2.791 ns  +2.727 / +2.806 ns
hold at ff, func / shift                     +0.138 / +0.138 ns  +0.138 / +0.138 ns  +0.129 / +0.105 ns
``core_clk`` insertion / skew at ss          3.417 / 0.364 ns    3.466 / 0.514 ns    3.370 / 0.512 ns
clock power, all trees                       19.73 mW            19.48 mW            19.44 mW
power at the workload                        169.8 mW            168.8 mW            169.1 mW
IR drop, VDD / VSS                           2.04% / 2.05%       2.03% / 2.04%       2.01% / 2.04%
spare cells, farthest register               none                720 in 60 groups,   720 in 60 groups,
                                                                 144.5 um            144.1 um
overflow after the tree / after the repairs  4,674 / 5,395       4,314 / 4,558       3,062 / 3,654
of it in the south row                       not counted         2,565               867
utilization at the end                       58.1%               57.8%               57.6%
===========================================  ==================  ==================  ==================

The changes follow, with the trials behind them in runs 18 to 20 and in
*Terceira-MSTB floorplan*, *The south row*.

- 60 groups of twelve spare cells (nine gates, two flops with reset and a
  tie cell) stand where the registers are, so that every register has a
  spare of each kind within 150 um. They are tied, fixed, on no chain and
  no clock net, and the floorplan check judges them on the routed design
  (*Terceira-MSTB integration*, *Spare cells*).
- The core scan chains run from their ``scan_in`` to their ``scan_out``
  over slices of clock leaves, so that no chain end runs across the die.
- Every clock gate whose registers spread over 300 um is split by location
  before the tree, and the tree builder copies none of its own. Every gate
  is sized to drive 2.
- Placement runs on placer seed 2.
- The routed repairs also repair setup, since routing left the core reset's
  recovery paths at +1.86 ns (run 18).
- ``make congestion`` counts the global route's overflow after the tree by
  layer, region and net, ``make row-count`` counts what the south row
  carries, and ``make spares`` reports the spares.

The overflow aim of 971 tracks was release 1.0's flow on one placement.
The same flow and code give 4,506 tracks on another placer seed. Run 19's
overflow lay mostly in the south row under the bank 0 SRAMs. Counted across
the row, 479 nets crossed a cut against 498 adjusted tracks: the data into
and out of the write staging, the write side's control, and 46 clock
branches of the sixteen staging entries, whose gates stood on the edge of
the south-west SRAM. Five trials separated what changed since 1.0, and
thirteen tried fixes, each on placer seeds 1 and 2. We tried a gate for each
SRAM column (worse), gates split by span (the row's excess down by 30 to
62% on both seeds), the split for the write side's gates alone, the row held
to 35% of cells (the excess moved up the west strip), gates at their median
register, and clock cells of size 4 and up. No change kept the ``core_clk``
insertion within its limit on both seeds, and the insertion moved more
between seeds than any change moved it. The split met the limit on seed 2,
one of four seeds tried, with 130 ps to spare. The earlier structure of 1.3
met it on seeds 1 and 2 by 34 and 12 ps and missed it on seeds 3 and 4. The
insertion at ss moves by up to 1.5 ns between placements around its 3.5 ns
limit. Of the 3,062 tracks of run 20, 1,798 lie vertical in the east strip,
where the read side's data fills the strip on this placement.

Beyond 1.2's list, these were not run or checked:

- The release bars, and the east strip's share of the overflow.
- The insertion limit on other placements, which a later change may move.
- The reach of a larger fix. One of 30 gates and 4 flops reaches its spares
  at 175 to 347 um (median by unit), not within 150 um (*Design review*,
  row D2), and the spares' reach is a straight line, with their wire up to
  1.4 times longer (row D3).
- The cause of a difference in extraction. The flow's own extraction reads
  func setup 155 ps below the sign-off's on one read side path.

Release 1.2
===========

Release 1.2 is commit ``da80fd0``, the last release signed off with the
release bars. Run 17, ``make release NUM_CORES=8`` on a clean clone with an
empty build folder, took 30 minutes 23 seconds. It rebuilt the layout of
run 16 exactly (final DEF SHA-256 ``bc752b72...a8bef1``) and ran the
sign-off with the release bars, our own checks and the hand-off::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

============================================  ======================  ======================
figure                                        release 1.1 (run 15)    release 1.2 (run 17)
============================================  ======================  ======================
clock power, ``core_clk`` / lanes / ``pclk``  22.29 / 2.58 / 0.12 mW  17.62 / 1.99 / 0.12 mW
clock power, all trees                        24.99 mW                19.73 mW
power at the workload                         173.5 mW                169.8 mW
clock gates, of them copies                   1,768, 1,435            627, 294
hold at ff, func / shift                      +0.032 / +0.032 ns      +0.138 / +0.138 ns
setup at ss, func / shift                     +1.446 / +2.978 ns      +2.709 / +3.120 ns
``core_clk`` insertion / skew at ss           3.336 / 0.426 ns        3.417 / 0.364 ns
============================================  ======================  ======================

The changes behind it, with the trials that decided them (run 16 and
*Terceira-MSTB floorplan*), were these:

- The die, core and pins come from a footprint written from release 1.0's
  final DEF (``signoff/mstb_footprint.def``), and the configuration's
  frozen table compares ports, pins, pin order and outline with it.
- Every clock gate stands at the middle of its registers before the tree,
  our flow copies none, and the tree builder copies a gate only where its
  own timing of the tree shows a late branch.
- The scan chains are restitched after the tree, leaf by leaf, and the
  restitch fails the stage if it would move any functional input.
- The repairs after the tree keep the ``scan_en`` tree within its 24-load
  budget, which the floorplan check now judges on the routed design.
- The routed repairs time on the sign-off's own parasitics, read before the
  constraints, and judge their new routes before the stage ends. The flow
  and sign-off agree on setup within 3 ps, and the flow reads hold 22 ps
  low on one output budget (``make correlation``).
- The hand-off's netlists and SPEF files are the sign-off run's, and the
  timing models are written on its SPEF files.

The hand-off holds 16 files and the manifest, 467 MB. The commits that
followed ``da80fd0`` for this release changed only the README and the run
records.

Beyond the lists of 1.0 and 1.1, the clock power trials ran on estimated
parasitics with run 15's workload activity, the write staging entries'
registers were not clustered and no finer gating was tried. The global
route's overflow after the tree rose to 4,674 tracks, which release 1.3
counted by layer, region and net. The detailed route is clean.

Release 1.1
===========

Release 1.1 is commit ``ec48323``. It added the ``EB_PEAK`` register as a
functional change on the routed database of release 1.0. The RTL, model and
bench change was a patch (``eco/eb_peak.patch``) applied to a copy of the
1.0 sources, and scripts under ``eco/`` built the new logic into the 1.0
layout with every 1.0 cell in place (449 cells added, 89 removed, 1,122
nets routed again), under a configuration of its own with a frozen table.
Run 15, its release run, signed off both 1.0 and the changed layout. The
change has been in ``rtl/``, ``model/`` and ``tb/`` since release 1.2
(commit ``754e1e8``), and its scripts were retired from main after run 15.
They stay in its commit.

The review of the change is *Design review*, *Review of release 1.1*, rows
P1 to P16. Beyond 1.0's list, the clear in the cycle of a new peak is
checked by an RTL assertion, not at the pins, and an ``EB_PEAK`` clear in
flight during ``presetn`` is not tested (rows P4 and P14).

Release 1.1's ``make release`` rebuilds 1.0 first and then applies its
change.

Release 1.0
===========

Release 1.0 is commit ``f359d1b``. Run 13, ``make release NUM_CORES=8`` on
a clean clone with an empty build folder, rebuilt the layout to GDS, ran
``signoff run signoff/mstb.toml --release``, passed every one of our own
checks and built the hand-off folder of 14 files, 536 MB::

    SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two RTL changes followed the freeze before this release, each for a
weakness in the design review's table (*Design review*, *Weaknesses found
later*):

- W1 (``c290e72``): lines under the 640-byte minimum could overflow a
  stream's write staging silently. The packer now drops such a word as at a
  full region, counts it in ``OVERFLOW`` and breaks the stream until its
  next LS.
- W3 (``96b9058``): with such lines, a port group could hold three control
  slots of one stream, and the slot filler sent data past the third. It now
  stops the stream's data there until the next cycle.

The bench's ``short_lines`` test covers both.
