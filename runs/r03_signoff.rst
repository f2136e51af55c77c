=====================================================
Run 3: whole sign-off of the committed flow, to GDS
=====================================================

A clean checkout of commit ``65eb7f5`` rebuilt the layout with ``make gds
picture`` at 8 threads in 8 minutes 40 seconds (clock trees 136 s, global
route 100 s, detailed route 57 s, GDS 89 s). ``signoff run
signoff/mstb.toml --record`` then ran every check on it, and ``make
own-checks`` ran the project's own checks. The committed flow after the run
is that flow; the configuration differs only by the removal of the shift
reset crossing entry, below.

Sign-off
========

Verdict: ``SIGNOFF FAIL``. 26 checks passed; crossings, drc and
electrical failed. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

=============  ======  ============================================================
check          result  what it said
=============  ======  ============================================================
bench          pass    18 of 18; both throughput figures 16
coverage       pass    3 of 3
mutants        pass    29 of 30, 19 of 20 in control logic
gatesim        pass    20 of 20
equiv, rtl     pass    scan_en held at 0
structure      pass    7 of 7, with the unread APB bits listed
crossings      fail    the shift reset entry matched nothing, since the resets are
                       held by case analysis in shift
slack          pass    42 of 42; func setup +1.504 ns at ss, hold +0.082 ns at
                       ff; shift setup +2.738 ns, hold +0.082 ns
drc            fail    two ``npc.2`` markers, at (1001.50, 1777.26) and
                       (2130.80, 115.73)
clocks         pass    40 of 40
electrical     fail    830 pins over the slew limit at ss, all on the scan enable
                       tree; one hold buffer 0.8 fF over its capacitance limit;
                       249 outputs without a buffer
routing        pass    no router violation
antenna        pass
lvs            pass    10 of 10, SRAMs as black boxes
ir             pass    0.03% on each rail (0.598 mV), at 168.1 mW
=============  ======  ============================================================

Own checks
==========

===============  ======  ====================================================
check            result  figures
===============  ======  ====================================================
check-floorplan  pass    86 items
gray-report      pass    spread at most 0.054 ns, data at most 0.881 ns (ss)
clock-report     pass    core_clk 3.450 ns insertion, 0.465 ns skew (ss);
                         lanes at most 1.976 ns and 0.204 ns; utilization
                         45.9% at the floorplan, 56.0% at the end
scan-sim         pass    9 chains (2,698 and 2,697 flops on core_clk, 643 on
                         each lane, 82 on pclk)
xcheck           pass    no control output unknown after each reset
===============  ======  ====================================================

Placed timing before the clock tree, ideal clocks: core_clk +0.729 ns,
crossings +2.561 ns, recovery +3.146 ns, pclk +5.998 ns, lanes +6.311 to
+6.973 ns, TNS 0. Global route after the tree still overflowed by 4,765
tracks against the adjusted capacity; the detailed route closed with no
violation.

Causes and what followed
========================

- The crossings failure is the shift entry for the resets. The constraints
  now hold the resets by case analysis in shift, so no reset crossing is
  left there, and the entry was removed. ``signoff run --only crossings`` on
  a rebuilt layout then passed 11 of 11.
- The slew misses are all on the scan enable tree. ``scan_en`` is held by
  case analysis in both modes, so the design repair leaves its net alone. A
  second design repair of case ports after hold repair was tried on a
  rebuilt layout and gave 1,461 pins over in shift and 257 outputs without a
  buffer, so it was reverted. The tree is to be built on its own.
- The flow buffers inputs only, so the outputs fail the port buffer item.
- The ``npc.2`` markers are tie cells beside other cells, as in run 2; the
  flow does not yet pad tie cells before each legalization.
