====================================================
Run 9: whole sign-off on a new machine, SIGNOFF PASS
====================================================

The machine was replaced, so a clean checkout of commit ``f958017`` was
rebuilt from an empty ``build/`` with ``make signoff picture`` at 8 threads.
That took 29 minutes 48 seconds: the layout to GDS in about 4 minutes 45
seconds (clock trees 56 s, global route 32 s, detailed route 23 s, routed
repairs 47 s, GDS 58 s), the hand-off views in 31 seconds, the sign-off
command in 24 minutes, of which DRC took most, and the project's own checks
after it. The commits after ``f958017`` change documents and run records
only.

The sign-off command's record check compared this run's figures with those
of run 7 in ``runs/signoff.csv`` and found each of them equal, so the
layout is run 7's.

Sign-off
========

The last lines of the run::

    PASS  drc          3 of 3 items passed, 1439 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults

=============  ======  ==========================================================
check          result  figures
=============  ======  ==========================================================
slack          pass    42 of 42; setup +2.103 ns at ss, hold +0.099 ns (shift, ff)
electrical     pass    19 of 19
clocks         pass    40 of 40
drc, lvs       pass    DRC clean; LVS clean with the SRAMs as black boxes
routing        pass    0 router violations, 0 opens, 0 shorts
ir, power      pass    0.09% (1.6 mV) on each rail at 168.7 mW
record         pass    20 of 20, every figure equal to run 7's
=============  ======  ==========================================================

Own checks
==========

::

    PASS check-floorplan: 86 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

The clock report gives ``core_clk`` 3.421 ns of insertion against 3.5 ns
and 0.423 ns of skew, and the lane clocks at most 1.804 ns and 0.069 ns,
as in run 7.

What stays open
===============

The global route after the clock tree still overflows the adjusted
capacity by 1,432 tracks (1,347 after its repairs), as recorded in run 8.
That target is not judged by the sign-off command and is listed in
``signoff/pending``, so the design is not signed off.

CI (``.ci/run`` on a clean clone of ``bb2ed85``, empty ``HOME``) passed 7
of 7 in 3 minutes 5 seconds on the same machine.
