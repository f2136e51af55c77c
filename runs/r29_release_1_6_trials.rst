========================================================
Run 29: release 1.6's pacer change, seeds and root delay
========================================================

Run 29 is the set of trials that took release 1.6 from release 1.5 to its
release commit: the pacer change with its test, a placer seed check, and
two mends of the root delay choice that the trials called for. The layout
trials ran at ``NUM_CORES=8`` in a build folder of their own, the seed
trials at three threads a seed through the first global route after the
tree.

Pacer change and test
=====================

Release 1.5's hold lifted once the level reached ``PACE_LOW``. The level
counts completed words in staging and words written but not yet read
ahead, so a line whose data came in a burst reached ``PACE_LOW`` before
any word was in the read-ahead buffer, and the MTP's payload was stuffed.
A held stream now stays held until its level is back at ``PACE_LOW`` and
its read-ahead buffer holds its seven words, and a restart holds it at
once (*Terceira-MSTB specification*, *Payload pacer*; *Design review*, row
L10). The test was written apart from the change:

========================================  =================  ===============
run                                       release 1.5 RTL    release 1.6 RTL
========================================  =================  ===============
``pacing_burst`` in the read_path run,    BENCH FAIL,        BENCH PASS,
seeds 1 to 5                              UNDERFLOW 6 / 0    0 / 0
two streams, lines of 161 to 200 data     118 of 240 runs    none
slots, one to three MTPs of blanking,     underflow
two port layouts (probe, not kept)
one stream on port slots 2, 4, ..., 60,   4 of 80 seeds      none
20 lines (probe, not kept)                underflow
========================================  =================  ===============

All twelve bench runs pass on seeds 1 to 3 in the simulator, and the
existing pacing tests keep their figures (held MTPs 15 and 9,
``pacing_slow`` 271 MTPs, ``pacing_start`` and ``pacing_full`` without
underflow). The test counts underflow only; it does not check that a held
stream resumes as soon as its seven words are on hand.

Seeds
=====

With the pacer change on release 1.5's flow, through the first global
route after the tree (the clock report's estimate, the flow's setup and
hold after the repairs at global route)::

    seed     ins ss skew ss    ins ff skew ff  clock mW overflow  repaired  setup ss   hold ff
    7         3.422   0.317     1.415   0.145     21.90      777      3759     2.677     0.101
    1         3.301   0.383     1.323   0.151     21.70     1730      4439     2.600     0.101
    2         3.287   0.283     1.361   0.144     21.70     1268      1237     2.958     0.106
    3         3.256   0.341     1.394   0.185     19.80     2199      5495     2.913     0.100

Seed 7 stays, the only one of the four within the overflow aim of 971.

Root delay
==========

The first whole trial on seed 7 failed only our clock report: ``core_clk``
at 3.377 ns, below its band of 3.40 to 3.50 ns. The second routed repair
round had trimmed the root delay to ``clkbuf_8`` ahead of the
``clkinv_16`` first inverter at 3.400 ns on its estimate, the nearest pair
to 3.45 ns, and no pair of the clock buffers and the two clock inverters
lay between 3.400 and 3.534 ns on that layout. The pairs were then timed
with ``inv_16`` and ``inv_12`` first inverters as well. The second trial
met the band at 3.468 ns with ``clkbuf_2`` and ``inv_12`` but failed the
sign-off's electrical check::

    fail slew/func/ss_100C_1v60: 4 pins over; worst clock_trunk_arm_south/A 0.7564 ns (at most 0.75)

The trim had timed delay alone. Timing each pair's slews on the repair
round's layout gave 0.56 ns on the arms with ``clkinv_16``, 0.66 with
``inv_16`` and 0.75 to 0.79 with ``inv_12`` and ``clkinv_8``. A pair is now
kept only where the slews into the first inverter and into the arms stay
within 0.675 ns, and the plain buffers ``buf_16`` to ``buf_2``,
``bufbuf_16`` and ``bufbuf_8`` join the root delay cells, which puts the
pairs within that limit at most 0.04 ns apart near the band (0.14 ns with
the clock buffers alone).

In the first two trials the first routed round's trim read 0.15 and 0.20 ns
later after that round's own repairs and routes (3.436 against 3.589 ns,
3.457 against 3.660 ns), so the second round trimmed again, and that trim
came within 0.025 ns of its estimate. The cause of the first round's error
was not found. In the third trial the first round trimmed to ``buf_6``
ahead of ``clkinv_8`` at 3.453 ns, and the second round read 3.456 ns and
left it.

Third trial
===========

The third trial, on ``41aeb74`` with ``make signoff SIGNOFF_ARGS=--record``::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS clock: ss_100C_1v60 core_clk: 12176 sinks, insertion 3.456 ns (band 3.40 to 3.50), skew 0.298 ns (limit 0.6)

with every own check passing and 861 tracks of overflow after the tree,
within the aim of 971. Its figures are the ones recorded in
``runs/signoff.csv`` and the pending list was emptied, which made the
release commit ``79ed097``.

What was not done
=================

The seed trials were not repeated with the final root delay choice, which
moved seed 7's overflow after the tree from 777 to 861 tracks. The bench
was not run at ``STREAMS`` = 6.
