====
Runs
====

Each row is a run that decided something. Its record (``runs/*.rst``) gives
the failing paths or report lines, the diagnosis, the fix that followed, and
the figures before and after. WNS and TNS are for ``core_clk`` at
ss_100C_1v60 with 5% OCV and the SDC's uncertainty, with ideal clocks before
the clock tree. Overflow is the global router's total. Utilization is the
standard-cell area over the placeable core, as the floorplan document
defines it. Die area is the die's width times its height, as the run's
record or the sign-off figures that it recorded give them.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
     - die area (um2)
   * - 1
     - ``r01_first_placement.rst``
     - global route
     - -3.740 (place), -4.904 (global route)
     - -310.9
     - not timed
     - 15,100
     - not routed
     - 46.0% floorplan, 53.6% placed
     - 4,351,754 (2377.28 x 1830.56 um)
   * - 2
     - ``r02_first_signoff.rst``
     - GDS, whole sign-off
     - +1.649 (ss, extracted)
     - 0
     - +0.074 (ff)
     - 3,523
     - 1 (npc.2)
     - 46.0% floorplan
     - about 4,456,300 (2405.8 x 1852.3 um)
   * - 3
     - ``r03_signoff.rst``
     - GDS, whole sign-off
     - +1.504 (ss, extracted)
     - 0
     - +0.082 (ff)
     - 4,765
     - 2 (npc.2)
     - 45.9% floorplan, 56.0% end
     - 4,456,310 (sign-off figure)
   * - 4
     - ``r04_congestion.rst``
     - global route, seven variants
     - +1.716 (global route, change A); +1.893 (change F)
     - 0
     - not timed
     - 1,209 (A), 862 (F)
     - not routed
     - 45.9% floorplan
     - not recorded for A and F, about 4,369,300 for D (2383.3 x 1833.3 um)
   * - 5
     - ``r05_signoff.rst``
     - GDS, whole sign-off
     - +1.861 (ss, extracted)
     - 0
     - +0.087 (ff, shift)
     - 1,209
     - 1 (npc.2)
     - 45.9% floorplan, 56.2% end
     - about 4,444,600 (2403.0 x 1849.6 um)
   * - 6
     - ``r05_signoff.rst``
     - GDS, sign-off stopped
     - not timed
     - not timed
     - not timed
     - 2,987
     - not checked
     - 45.9% floorplan
     - not recorded
   * - 7
     - ``r07_signoff.rst``
     - GDS, whole sign-off: SIGNOFF PASS
     - +2.103 (ss, extracted)
     - 0
     - +0.099 (ff, shift)
     - 1,432
     - 0
     - 45.9% floorplan, 56.5% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 8
     - ``r08_strip_capacity.rst``
     - global route, six variants over one to three seeds
     - +0.412 (place), +1.772 (global route), base seed 1
     - 0
     - not timed
     - 1,432 (base; 1,347 after repair); variants 1,129 to 4,841 after
       repair
     - not routed
     - 45.9% floorplan
     - not recorded
   * - 9
     - ``r09_signoff.rst``
     - GDS, whole sign-off on a new machine: SIGNOFF PASS
     - +2.103 (ss, extracted)
     - 0
     - +0.099 (ff, shift)
     - 1,432
     - 0
     - 45.9% floorplan, 56.5% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 10
     - ``r10_signoff.rst``
     - GDS, whole sign-off, IR fed at the strap ends: SIGNOFF PASS
     - +2.103 (ss, extracted)
     - 0
     - +0.099 (ff, shift)
     - 1,432
     - 0
     - 45.9% floorplan, 56.5% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 11
     - ``r11_signoff.rst``
     - GDS, whole sign-off with nothing pending, staging and filler fixes,
       clock gate copies: SIGNOFF PASS
     - +2.108 (ss, extracted)
     - 0
     - +0.032 (ff, func and shift)
     - 971
     - 0
     - 45.9% floorplan, 57.7% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 12
     - ``r13_release.rst``
     - release run (``make release``): SIGNOFF PASS with the release bars
     - +2.108 (ss, extracted)
     - 0
     - +0.032 (ff, func and shift)
     - 971
     - 0
     - 45.9% floorplan, 57.7% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 13
     - ``r13_release.rst``
     - release run of release 1.0, with the twelve-run bench: SIGNOFF PASS
       with the release bars, hand-off built
     - +2.108 (ss, extracted)
     - 0
     - +0.032 (ff, func and shift)
     - 971
     - 0
     - 45.9% floorplan, 57.7% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 14
     - ``r14_eco.rst``
     - release 1.1 ECO on the 1.0 routed layout, whole sign-off of the ECO
       configuration: SIGNOFF PASS
     - +1.446 (ss, extracted)
     - 0
     - +0.032 (ff, func and shift)
     - 971 in 1.0; the ECO's incremental routes left 40 tracks over the
       adjusted capacity on 37 gcell edges, all with free tracks
     - 0
     - 45.9% floorplan, 57.9% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 15
     - ``r15_release.rst``
     - release run of release 1.1: 1.0 rebuilt exactly and the ECO applied,
       SIGNOFF PASS on both configurations with the release bars, hand-off
       built from the ECO layout
     - +1.446 (ss, extracted)
     - 0
     - +0.032 (ff, func and shift)
     - as in run 14
     - 0
     - 45.9% floorplan, 57.9% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 16
     - ``r16_signoff.rst``
     - release 1.2 rebuilt on 1.0's footprint, gates at their registers,
       chains by clock leaf, whole sign-off: SIGNOFF PASS, own checks pass
     - +2.709 (ss, extracted)
     - 0
     - +0.138 (ff, func and shift)
     - 5,395
     - 0
     - 46.0% floorplan, 58.1% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 17
     - ``r17_release.rst``
     - release run of release 1.2 on ``da80fd0``: SIGNOFF PASS with the
       release bars, own checks pass, hand-off built; the layout of run 16
     - +2.709 (ss, extracted)
     - 0
     - +0.138 (ff, func and shift)
     - 5,395
     - 0
     - 46.0% floorplan, 58.1% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 18
     - ``r18_signoff.rst``
     - first 1.3 build (spares, gates sized, chains ended by their ports),
       whole sign-off: SIGNOFF PASS, own checks pass, but setup at ss below
       the release's aim of +2.0 ns; routed setup repair added
     - +1.860 (ss, extracted)
     - 0
     - +0.138 (ff, func and shift)
     - 4,314 after the tree, 4,558 after repairs
     - 0
     - 46.0% floorplan, 57.8% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 19
     - ``r19_signoff.rst``
     - release 1.3 on ``ec678dd``, whole sign-off: SIGNOFF PASS, own checks
       pass, hand-off built; overflow aim missed, not signed off
     - +2.137 (ss, extracted)
     - 0
     - +0.138 (ff, func and shift)
     - 4,314 after the tree, 4,558 after repairs
     - 0
     - 46.0% floorplan, 57.8% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 20
     - ``r20_release.rst``
     - release 1.3 on ``fd0c7d5`` (gates split by span, placer seed 2),
       whole sign-off with the record: SIGNOFF PASS, own checks pass,
       hand-off built; released with the overflow aim missed
     - +2.727 (ss, extracted)
     - 0
     - +0.105 (ff, shift); +0.129 (ff, func)
     - 3,062 after the tree, 3,654 after repairs
     - 0
     - 46.0% floorplan, 57.6% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 21
     - ``r21_eco_trial.rst``
     - release 1.3.1 ECO on run 20's layout, first gate list (``1f59bfe``),
       partial sign-off of the ECO configuration: ``electrical`` failed (14
       pins over the 0.75 ns slew limit at ss), stopped in DRC
     - sign-off ``slack`` passed, figure not kept
     - 0
     - not read
     - not routed globally (incremental route of 24 nets)
     - 0 (router)
     - 57.6% end (cells unchanged)
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 22
     - ``r22_eco_trial.rst``
     - release 1.3.1 ECO, revised gate list (``36718eb``), partial sign-off
       without the bench: 23 checks pass, ``goals`` lacks the bench's
       figures; ``frozen`` 0 cells changed, 37 nets rerouted
     - +2.726 (ss, extracted)
     - 0
     - +0.105 (ff, shift)
     - not routed globally (incremental route of 25 nets)
     - 0
     - 57.6% end (cells unchanged)
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 23
     - ``r23_release.rst``
     - release 1.3.1 on ``f386a0c``: 1.3 rebuilt to run 20's final DEF, the
       ECO applied, whole sign-off of both configurations with the record:
       SIGNOFF PASS on both, own checks pass on the ECO layout, hand-off
       built; ``frozen`` 0 cells changed, 37 nets rerouted
     - +2.726 (ss, extracted)
     - 0
     - +0.105 (ff, shift); +0.129 (ff, func)
     - 3,062 after the tree (1.3's layout, kept); incremental route of 25
       nets
     - 0
     - 46.0% floorplan, 57.6% end (cells unchanged)
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 24
     - ``r24_clock_trunk.rst``
     - the ``core_clk`` trunk's trials and ``make seed-trials`` on
       ``89a9c7a``: seeds 1 to 4 through the first global route after the
       tree, insertion 2.867 to 3.062 ns and skew 0.275 to 0.394 ns at ss
       estimated after the tree; seed 1 of an earlier trial routed at
       3.082 ns and 0.348 ns on the sign-off's extraction
     - +2.779 to +3.001 (ss, global route, after its repairs)
     - 0
     - +0.101 to +0.104 (ff, global route)
     - 866 to 1,102 after the tree, 1,158 to 4,498 after its repairs
     - not routed (0 on the earlier trial's seed 1)
     - not measured
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 25
     - ``r25_release_candidate.rst``
     - first release candidate of 1.4 on ``10114fa``, whole sign-off with
       the record: SIGNOFF FAIL on ``antenna`` (one SRAM address pin) and
       ``electrical`` (``core_rst_n`` unbuffered), the spare check one
       register 2.6 um beyond its plan
     - +2.902 (ss, extracted)
     - 0
     - +0.097 (ff)
     - 866 after the tree, 3,924 after its repairs
     - 0
     - 45.3% floorplan
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 26
     - ``r26_release.rst``
     - release 1.4 on ``472f3f0``, whole sign-off with the record: SIGNOFF
       PASS, own checks pass but for the listed spare reach, hand-off built
     - +2.778 (ss, extracted)
     - 0
     - +0.094 (ff, func and shift)
     - 1,077 after the tree, 3,844 after its repairs
     - 0
     - 45.3% floorplan, 60.5% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 27
     - ``r27_release_1_5_trials.rst``
     - release 1.5's repairs and tests, the tree band, the overflow of
       each repair on seed 1 and seeds 1 to 7 through global route; a
       whole sign-off of seed 7 on main
     - +2.857 (ss, extracted)
     - 0
     - +0.123 (ff)
     - 751 (release 1.4's RTL) to 7,209; 1,387 on seed 7
     - 0
     - 45.2% floorplan, 60.8% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 28
     - ``r28_release.rst``
     - release 1.5 on ``820a8ba``, whole sign-off with the record: SIGNOFF
       PASS, own checks pass, hand-off built
     - +2.857 (ss, extracted)
     - 0
     - +0.123 (ff, func), +0.129 (ff, shift)
     - 1,387 after the tree, 5,309 after its repairs
     - 0
     - 45.2% floorplan, 60.8% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 29
     - ``r29_release_1_6_trials.rst``
     - release 1.6's pacer change and its test, seeds 7, 1, 2 and 3
       through global route, three whole sign-offs of seed 7 (the core_clk
       band missed, then the slew limit, then SIGNOFF PASS with the record)
     - +2.976 (ss, extracted)
     - 0
     - +0.130 (ff)
     - 777 to 2,199 on the seeds; 861 on the third trial
     - 0
     - 45.3% floorplan, 61.0% end
     - 4,444,663 (2403.04 x 1849.60 um)
   * - 30
     - ``r30_release.rst``
     - release 1.6 on ``79ed097``, whole sign-off with the release bars:
       SIGNOFF PASS, own checks pass, hand-off built
     - +2.976 (ss, extracted)
     - 0
     - +0.130 (ff, func and shift)
     - 861 after the tree, 3,861 after its repairs
     - 0
     - 45.3% floorplan, 61.0% end
     - 4,444,663 (2403.04 x 1849.60 um)
