=========================================
Runs 12 and 13: release 1.0, SIGNOFF PASS
=========================================

The release runs rebuild the layout from a clean checkout in an empty build
folder, run the sign-off command with its release bars (``--release``,
nothing may be open), the project's own checks and the hand-off, all by
``make release NUM_CORES=8``.

Run 12 took commit ``954932b`` in 32 minutes 34 seconds and passed. A
second mutant draw had left survivors, and the bench then gained checks for
three of them (design review W4), so run 13 repeated the release on commit
``f359d1b``, which holds that bench and its figures in
``runs/signoff.csv``. Both runs rebuilt the layout of run 11: the final DEF
is the same file in runs 11, 12 and 13.

Run 13
======

``make release NUM_CORES=8`` on a clean clone of ``f359d1b`` took 28
minutes 35 seconds: the layout to GDS and the views in 4 minutes, the
sign-off command in 24 minutes (DRC 23 minutes, LVS 13, side by side with
the rest), the own checks and the hand-off in the last half minute.

The last lines of the sign-off command::

    PASS  drc          3 of 3 items passed, 1399 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks and hand-off::

    PASS check-floorplan: 86 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed
    handoff: 13 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS

The record check found all 51 figures of ``runs/signoff.csv`` within
their bounds, the timing and physical figures equal to run 11's. With the
twelve bench runs, coverage read 99.8% of lines and 99.6% of branches, and
the mutants 30 of 30 and 20 of 20.

The manifest's head::

    commit           f359d1b0f242018bec0a00d345c24f3fd950a4af
    working tree     clean
    sign-off         SIGNOFF PASS (mstb, signoff 1.6d)
    sign-off inputs  30 sources, each as in this commit
                     mstb.gds is build/flow/final.gds of the sign-off run

The folder holds 14 files, 536 MB: the GDS, LEF, routed netlist, Liberty
and SPEF at ss, tt and ff, the SDC of both modes, the Gray and clock
reports and the manifest.

What was not run or checked
===========================

DRC and LVS took the SRAMs as black boxes, and DRC ran without the density
rules, since the layout has no metal fill. The SRAM has a typical timing
view only, which stands in at ss and ff, so every figure through it is an
estimate. The hand-off views other than the GDS are taken as the flow wrote
them and are not compared with the layout by the manifest. The fill of the
elastic buffers is not measured (see the README's skew run).

CI (``.ci/run`` on a clean clone of ``53824c8`` with an empty ``HOME``)
passed 8 of 8 in 3 minutes 20 seconds.
