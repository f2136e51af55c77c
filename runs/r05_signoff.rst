====================================================
Run 5: whole sign-off with the routed repair stage
====================================================

A clean checkout of commit ``115d174`` (routed repair stage, scan enable
tree, output buffers, NPC padding, sparse met4 pairs) rebuilt the layout
with ``make gds picture`` at 8 threads in 8 minutes 20 seconds. ``signoff
run signoff/mstb.toml -j 6 --record`` then ran every check on it, and
``make own-checks`` ran the project's own checks.

Verdict: ``SIGNOFF FAIL``, 27 checks passed; electrical failed and drc was
open. The project's clock report failed the core clock's insertion.

=============  ======  ============================================================
check          result  what it said
=============  ======  ============================================================
electrical     fail    every limit met; the only failures were the three pending
                       rows for slew, capacitance and port buffers, under which
                       nothing failed any more
drc            open    1 marker, ``npc.2`` at (2246.10, 270.40)
slack          pass    42 of 42
clocks         pass    40 of 40
mutants        pass    30 of 30, 20 of 20 in control logic
ir             pass    0.10% on each rail (1.8 mV), 166.8 mW
all others     pass    lvs, routing, antenna, grid, equiv, crossings, coverage and
                       the rest
=============  ======  ============================================================

Timing in func with extracted parasitics and 5% OCV:

=============  ===========  ==========
corner         setup (ns)   hold (ns)
=============  ===========  ==========
ss_100C_1v60   +1.861       +0.380
tt_025C_1v80   +4.092       +0.180
ff_n40C_1v95   +4.500       +0.096
=============  ===========  ==========

Shift: setup +2.862 ns at ss, hold +0.087 ns at ff. The routed repair
stage found 22 slew, capacitance and fanout violations on its own
extraction, with the test ports' case analysis lifted, and one round left
none, with 628 new or resized cells and 1,240 nets routed again.

Global route after the tree overflowed by 1,209 tracks against the
adjusted capacity (run 4, change A). Die 2403.0 x 1849.6 um, utilization
45.9% at the floorplan and 56.2% at the end, 63,448 cells placed with taps.

Causes and fixes:

- The NPC marker sat between an ``and2_0`` that the detailed placer had
  mirrored and the ``o21ai_1`` beside it. The ``and2_0`` kept its free site
  on its own left, which the mirror turned away from that neighbour. Every
  pair of library cells that breaks npc.2, mirrored or not (174 pairs),
  holds ``and2_0`` or ``conb_1``, so both now keep a free site on each side.
- The pending rows were removed, as nothing failed under them.
- The clock report measured 3.852 ns of ``core_clk`` insertion at ss
  against the 3.5 ns target (run 3: 3.450 ns). The deepest branch ran
  through the main tree's leaf to a write staging entry's clock gate, whose
  128 registers spread along the south strip, and a four-level tree behind
  it, and the rest of the tree was balanced to it. The tree builder now
  copies clock gates so that each copy stands beside its share of
  registers. On the next placement the builder's own latency fell from
  3.757 to 3.035 ns.

Run 6, a clean checkout of ``6b53b2e`` with the padding fix and the
placer's density held to 0.65, was stopped during its sign-off once its
clock tree showed the same depth (3.573 to 3.757 ns by the builder's own
report); run 7 followed with the gate copies. Run 6's global route after
the tree overflowed by 2,987 tracks, where the same settings before the
padding change gave 862: the free site beside 172 cells moved the
placement about as much as a new placer seed does (run 4).
