===================================================
Run 10: IR drop fed at the strap ends, SIGNOFF PASS
===================================================

Runs 7 and 9 fed the static IR analysis over the whole length of every
met5 strap, and read 0.09% on each rail. Nothing lies above met5, so the
hub's grid can only meet our straps where they end at the west and east
edges, and a grid fed along all its top straps shows little. From this run
on, ``flow/power_sources.tcl`` writes both ends of every strap (68 points
on each net) into ``signoff/power_sources.toml``, which the sign-off
configuration includes, and ``make signoff`` stops when that file no
longer matches the layout. An edited copy of the file stopped it.

A clean checkout of commit ``21836b0`` was rebuilt from an empty
``build/`` with ``make signoff picture`` at 8 threads in 26 minutes 11
seconds (the layout to GDS in 4 minutes, the sign-off command in 21
minutes). The layout is the same as in runs 7 and 9: the record check
found every figure equal to run 7's.

Sign-off
========

The last lines of the run::

    PASS  drc          3 of 3 items passed, 1256 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The IR check::

    PASS  ir           2 of 2 items passed, 409 s
            note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 68 points of power.sources

========  ================  ================  ==================================
net       run 9             run 10            worst place
========  ================  ================  ==================================
VDD       0.089% (1.6 mV)   2.023% (36.4 mV)  ``u_sram_b0_c1`` (850.9, 1322.2)
VSS       0.088% (1.6 mV)   2.035% (36.6 mV)  ``u_sram_b1_c2`` (1468.7, 521.8)
========  ================  ================  ==================================

The drop now lies along the met5 straps, and is largest at the SRAMs in
the middle of the die, whose 8 mW each come over 1.2 mm of strap from
either end. It is within the 3% limit with about a third to spare, and the
hub's own drop to the strap ends comes on top. The grid was not changed.

Own checks
==========

::

    PASS check-floorplan: 86 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

What stays open
===============

The global route after the clock tree overflows the adjusted capacity by
1,432 tracks (1,347 after its repairs), as in runs 7 to 9. That target is
listed in ``signoff/pending``, so the design is not signed off.

CI (``.ci/run`` on a clean clone of ``0e40538``, empty ``HOME``) passed 7
of 7 in 3 minutes 2 seconds.
