===================================================
Run 27: release 1.5's repairs, tree band and seeds
===================================================

Run 27 is the set of trials on main that took release 1.5 from release 1.4
to its release commit: the seven functional repairs with their tests, the
``core_clk`` tree built to its insertion band, and the choice of placer
seed. The layout trials ran at ``NUM_CORES=8`` in the main build folder,
the seed trials at three or four threads a seed, each through the first
global route after the tree in a folder of its own.

Repairs and tests
=================

Each repair was made apart from its test, and each test was first run on
release 1.4's RTL, where it failed, and then on the merged RTL, where it
passed:

==================================  ==============================  ====================================
repair                              test (run)                      on release 1.4's RTL
==================================  ==============================  ====================================
descrambler in the Galois form      ``descrambler`` (lane_resets)   152 to 180 wrong bytes a lane, E8
                                                                    where 00 is due
pacing: hold below ``PACE_LOW``     ``pacing_start``,               UNDERFLOW 51; 144 of 200 slots in
                                    ``pacing_slow`` (read_path)     600 MTPs, LEVEL 0x00010007
control count after a break         ``restarts`` (control)          ``count_in_range`` fails at 66.56 us
stream moved in a stall             ``port_move`` (alloc)           new line's header with no LS
chunk count at two LS               ``chunk_starts`` (control)      389 to 398 words with a chunk end
RESTART of a group broken again     ``restart_count``               RESTART 0 in both rounds
                                    (short_lines)
APB answer in a core reset          ``make apb-bridge``             27 of 332 transfers wrong
                                    (own check)                     (``make apb-bridge-bad``)
==================================  ==============================  ====================================

The skew run was restored to ``PACE`` 4 and 20, each stream's ``RATE`` at
its need and the streams started at their first LS with no pre-fill. On
release 1.4's RTL it read UNDERFLOW 485 and 701; on the merged RTL 0 and 0,
with ALIGN_LOSS 0 and elastic buffer peaks of 4, 4, 2 and 3 words. The
existing ``pacing`` and ``flow`` tests, which checked the old one-slot trim,
were brought to the hold, and ``pacing_full`` (banks run) holds one stream
on all 63 slots at the least ``PACE_LOW`` of 8 without underflow; at
``PACE_LOW`` 4 the same case underflowed 239 times. All twelve runs pass on
seeds 1 to 3 in the simulator, and the sign-off's ``design``, ``bench``,
``coverage`` and ``mutants`` pass. The mutant draw first left survivor 27
(``rtl/mstb_control_fifo.sv`` line 122, bit 5 of ``held + pushes`` stuck at
0), which only a control FIFO filled to its depth can show; ``control_full``
(resets run) fills it and kills it, and the draw then caught 30 of 30.

The ``apb-bridge`` bench runs the bridge alone with a stand-in for the
register block, which at the one core edge where the reset asserts shows
each answer bit old or cleared at random, the setup-window case of the
issue. A netlist run with the kit's cell models and unit delays was tried
first and passed on release 1.4's netlist, because the models give only
the flops a delay, so every register clears at the same moment; it is not
kept.

Tree band
=========

The tree stage now adds a root delay cell between the pin and the trunk,
and the first routed repair round trims it on the sign-off extraction
(*Terceira-MSTB floorplan*, *Insertion band*). On seed 1, latest register
at ss on the sign-off extraction after the repairs:

===========================================  =========  =============  ========
layout                                       tree est.  root delay     routed
===========================================  =========  =============  ========
release 1.4's RTL                            3.292      ``clkbuf_4``   3.424
release 1.5's repairs but the pacing change  3.282      ``clkbuf_4``   3.466
===========================================  =========  =============  ========

Routing added 0.13 and 0.18 ns to the estimate, and neither layout needed a
trim. A clock report with the root delay taken out read 3.107 ns, below the
band, the bad input that ``make clock-report-bad`` now runs. The seed
trials found two faults in the tree stage. Seed 3's balanced tree ended at
3.289 ns, within 0.03 ns of the aim, and the smallest root delay took it to
3.482 ns, out of the stage's bounds; a tree within half the smallest delay
of its aim now takes none. A trial of the pacing change alone stopped on
ODB-0370, because a tap's delay cell that gave back all its delay was taken
out with the tap still marked dont-touch; the balance now lifts the mark
around the reconnection.

Overflow and seeds
==================

On seed 1 the overflow after the tree rose from 1,671 tracks before the
pacing change to 7,209 after it, for a change of a few dozen cells. Each
repair alone on release 1.5's flow, seed 1:

==============================  ===============
RTL                             overflow, tree
==============================  ===============
release 1.4                     751
descrambler, chunk, RESTART     1,369
move                            1,270
APB and port output             1,780
control count                   3,556
pacing                          2,391
all but pacing                  1,671
all                             7,209
==============================  ===============

The overflow lies in the south row under the bank 0 SRAMs, 48% of it on
seed 1, mostly on met1 at y = 172.5 um where the write staging feeds the
SRAM data pins, and in the east strip by the ports. The floorplan's strips
were sized on release 1.4's netlist, and the spread is the placement's
answer to any change of it, not a cost of one repair. Seeds 1 to 7 on the
full RTL gave 1,387 to 7,209 tracks (table in *Terceira-MSTB floorplan*,
*Placer seeds*); seed 7 came nearest the aim of 971, and release 1.5 is
placed on it. Its layout in the main folder routed with no violation, its
``core_clk`` latest register at 3.465 ns at ss with ``clkbuf_16`` as the
root delay and no trim.

What was not done
=================

The floorplan was not resized for the new netlist, so the overflow aim is
missed. The pacing change's review rows L3 and L4 (held stuffing inside a
line is not counted) are left as designed. The bench was not run at
``STREAMS`` = 6, where eight of the twelve runs fail on release 1.4's RTL
and on release 1.5's alike.
