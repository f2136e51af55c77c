=====================================================================
Run 16: release 1.2, gates at their registers and chains by clock leaf
=====================================================================

Release 1.2 rebuilds the block from RTL that holds ``EB_PEAK`` (release
1.1's function), on 1.0's footprint, to recover the clock power and the hold
margin that 1.1's layout gave away. This record covers the trials that
decided the flow, on the commits from ``754e1e8`` to ``0100108``, and the
sign-off run on ``0100108``: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in the working checkout, 21 minutes (DRC 21 of
them, beside the other checks), after ``make gds``::

    PASS  frozen       4 of 4 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  gatesim      24 of 24 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  power        8 of 8 items passed, 359 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS check-floorplan: 173 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

``make handoff`` then wrote 16 files and the manifest (467 MB), six of
them the sign-off run's own by their checksums.

Clock gates
===========

Run 15's 1.1 layout had 1,768 clock gates on its trees: 333 from the RTL,
573 copies that the clock tree script made of every gate whose registers
spread over 150 um, and 862 that the tree builder made after the tree. The
sign-off run's power of each instance, summed over each tree
(``make clock-power``), put 22.29 of the 24.99 mW of clock power on
``core_clk``.

The placer does not see a gated clock net, so a gate that was not copied
stood by its enable logic: a median of 30 um from the middle of its
registers for the register table entries, 200 um for the lane buffer
entries and 800 um for the write staging entries. The trials below built
the tree on one placement of the 1.2 RTL, before repair, and read the
insertion with the clock report and the clock power with run 15's workload
activity, on placement parasitics (power at tt, 6% above the sign-off's on
run 15's own layout):

=============================================  =====  ==============  ===========
clock tree stage                               gates  insertion, ss   clock power
=============================================  =====  ==============  ===========
1.1's flow (copies over 150 um, builder's)     1,751  3.784 ns        28.0 mW
no builder copies, copies over 150 um          881    3.482 ns        26.2 mW
no builder copies, copies over 300 um          603    3.480 ns        23.4 mW
no copies                                      333    3.980 ns        19.1 mW
no copies, every gate at its registers         333    3.111 ns        20.0 mW
copies over 300 um, every gate at its regs.    603    3.766 ns        21.7 mW
=============================================  =====  ==============  ===========

Moving each gate to the middle of its clock pins removed the deep branches
that 1.1's copies had answered. On the placement of the final flow (pins
from the footprint) copies of our own only lengthened the tree: a probe
that split the 45 gates whose branch took over 0.9 ns into 225 copies took
the builder's own latency from 2.91-3.17 ns to 3.78-3.97 ns, and splitting
the 16 write staging entries alone into 72 or 106 copies to 3.42-3.71 and
3.67-3.83 ns. Smaller leaf clusters, a 50 um cluster limit and a buffer list
without the size-2 or size-4 cells were no better.

With no copies at all, the first routed build met the clock report's limits
on no margin: ``core_clk`` insertion 3.553 ns and skew 0.618 ns at ss,
against 3.5 and 0.6. The latest registers were those of the write staging
entries, whose 128 bits wrap round the south-west SRAM (x = 15 to 1,000 um,
y = 12 to 720 um) behind one gate each, 1.33 ns below it, and whose leaf
nets grew most from the estimate to the extraction. Given the option to
copy a gate after the tree where its own timing shows a late branch, the
tree builder made 294 copies, and the routed tree came to 3.417 ns and
0.364 ns:

==================  ========  =======  ==========  ===========  ==========
tree                gates     copies   buffers     sinks        power (mW)
==================  ========  =======  ==========  ===========  ==========
``core_clk``, 1.1   1,507     1,238    1,816       12,154       22.29
``core_clk``, 1.2   554       285      1,455       12,151       17.62
lanes, 1.1          261       197      491         643 each     2.58
lanes, 1.2          73        9        411         643 each     1.99
``pclk``, 1.1       0         0        5           82           0.12
``pclk``, 1.2       0         0        8           82           0.12
all, 1.1                                                        24.99
all, 1.2                                                        19.73
==================  ========  =======  ==========  ===========  ==========

Copies are the gates beyond the RTL's 269 on ``core_clk`` and 16 on each
lane. Without the builder's copies the same layout had 18.06 mW of clock
power, 15.96 of it on ``core_clk``.

Scan chains
===========

The chains were stitched by location after placement, before the tree, and
1.1's thinnest hold (+0.032 ns at ff) was such a connection between leaves
0.26 ns apart. ``flow/scan_order.tcl`` restitches them after the tree in a
depth-first walk of each clock tree. On the first 1.2 tree, estimated before
repair, 13,352 of 14,779 connections shared a leaf (5,260 before) and the
worst scan hold at ff rose from +0.090 to +0.129 ns, for 8% more scan wire.

The first sign-off run of the restitched layout failed ``equiv`` (6
registers of the stream 0 control FIFO) and ``gatesim`` (data in place of
LS symbols in 5 of 24 runs). The restitch had taken as a chain's tail a
repair buffer on the old last flop's Q that also drove that flop's own
feedback, and moved the feedback onto the new last flop. The tail is now the
first buffer, walking back from ``scan_out``, whose input net carries
nothing else, and the script fails the stage if any other input has moved;
the old rule, tried on the same tree, stops it (design review, row C8).

The floorplan check's routed stage then stopped chain 1 at a ``bufinv_8``
that a repair had put on a scan connection, which the scan shift
simulation passed; the check now passes through such cells.

Scan enable
===========

The review found 9 nets of the ``scan_en`` tree with 25 to 33 loads after
the tree, against the budget of 24, on scan flop enables only (row C7). The
repairs after the tree had run with the test ports under case analysis and
with no fanout limit set. They now set the budget and repair the test
ports' trees with their case analysis lifted, as placement does, and the
floorplan check judges the budget on the routed design, the clock gates'
test enable nets with it. Run 16: the largest net of the ``scan_en`` tree
has 25 pins after placement and 23 on the routed design, and the largest
gate test enable net 23 and 22.

Routed repairs and correlation
==============================

The routed repairs time on the sign-off command's extraction of the layout
that they start from, read before the constraints so that the port budgets
count from the same reference registers. Before that change the repair
stage read hold at ff +0.092 ns where sign-off read +0.066 ns on the same
parasitics, on another reference register for an ``osd_in`` budget. In run
16 the first round, opened by 2 broken limits at +0.089 ns of hold, added or
resized 738 cells. Judged on the flow's own extraction of its new routes,
it then repaired 6 more limits with 57 cells; in an earlier build without
that step the router had taken ``osd_out[84]`` round a 300 um detour, which
sign-off failed at 1.52 ns of slew. The second round, on the sign-off
parasitics of the first one's layout (hold +0.116 ns), found nothing to do.

Worst slack in ns, on the final layout:

==================  ================  ==================  =========
figure              flow, own         flow, sign-off's    sign-off
                    extraction        parasitics
==================  ================  ==================  =========
setup, func, ss     +2.700            +2.712              +2.709
hold, func, ff      +0.136            +0.116              +0.138
setup, shift, ss    +3.055            +3.120              +3.120
hold, shift, ff     +0.136            +0.116              +0.138
==================  ================  ==================  =========

Setup agrees within 3 ps. On hold the flow is 22 ps below sign-off on
``osd_out[114]``, whose output budget counts from the register nearest the
mean clock arrival, and the flow and sign-off pick different registers 22
ps apart. The flow's figure is the lower one, so the repairs err on the
safe side.

Setup in ``func`` at ss is repaired to 2.3 ns of margin after the tree and
on the global routes: a repair to zero had left +1.61 ns at sign-off on a
long path of the demapper between flops 0.59 ns apart on the tree.

Before and after
================

=========================================  ==========================  ==========================
figure                                     run 15 (1.1)                run 16 (1.2)
=========================================  ==========================  ==========================
setup, func, ss / tt / ff (ns)             +1.446 / +4.092 / +4.504    +2.709 / +4.144 / +4.536
hold, func, ss / tt / ff (ns)              +0.371 / +0.137 / +0.032    +0.518 / +0.254 / +0.138
setup, shift, ss / tt / ff (ns)            +2.978 / +4.491 / +5.167    +3.120 / +4.551 / +5.198
hold, shift, ss / tt / ff (ns)             +0.451 / +0.137 / +0.032    +0.518 / +0.254 / +0.138
clock power, workload at tt                24.99 mW                    19.73 mW
power, workload at tt                      173.5 mW                    169.8 mW
clock gates, copies                        1,768, 1,435                627, 294
``core_clk`` insertion / skew, ss (ns)     3.336 / 0.426               3.417 / 0.364
``core_clk`` insertion / skew, ff (ns)     1.239 / 0.165               1.287 / 0.125
lane clocks, worst, ss (ns)                1.812 / 0.156               2.042 / 0.092
lane clocks, worst, ff (ns)                0.691 / 0.053               0.721 / 0.042
``pclk``, ss / ff (ns)                     0.775 / 0.308               0.688 / 0.272
Gray spread / delay, worst, ss (ns)        0.113 / 0.878               0.132 / 0.909
Gray spread / delay, worst, ff (ns)        0.034 / 0.270               0.039 / 0.278
port registers from the mean, ss           0.195 ns                    0.146 ns
IR drop VDD / VSS                          2.038% / 2.052%             2.036% / 2.045%
cells after synthesis, placed              43,394, 64,007              43,394, 66,274
utilization at floorplan, end              45.9%, 57.9%                46.0%, 58.1%
clock slew at tt, worst                    134.7 ps                    123.9 ps
DRC violations, LVS                        0, clean                    0, clean
global route overflow after the tree       971 tracks (1.0)            5,395 tracks
mutants, coverage                          30/30, 20/20; 99.8, 99.6%   30/30, 20/20; 99.8, 99.6%
=========================================  ==========================  ==========================

The overflow after the tree rose with the restitched chains, whose ends run
up to 3.2 mm to their ports, and with the footprint's pins. The detailed
router converged with no violation, and DRC is clean.

What was not run or checked
===========================

- The staging entries' registers were not clustered: their data runs to
  the SRAM columns and they wrap round an SRAM, so a cluster per entry
  would lengthen their data paths. No finer gating in the RTL was tried.
- The clock power trials ran on placement parasitics at the tree stage
  with run 15's activity, and their figures are estimates. The sign-off
  figures above are the run's own.
- The scan shift simulation shifts the chains and does not see a
  functional input moved by the restitch; sign-off's ``equiv`` and
  ``gatesim`` did, and the restitch now checks for it itself.
- DRC and LVS took the kit's SRAM as a black box, and DRC ran without the
  density rules. The SRAM's timing is typical only.
