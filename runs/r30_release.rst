==============================
Run 30: release 1.6 on 79ed097
==============================

Run 30 is release 1.6's release run. It took a clean clone of ``79ed097``
into an empty build folder (a link to a folder outside the clone) and ran,
at ``NUM_CORES=8``::

    make release NUM_CORES=8                           1,850 s, exit 0

which is ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``.
``tb/pending`` is empty, so the release bars apply, and the ``record``
check compares every figure with ``runs/signoff.csv`` as run 29's third
trial wrote it. The stages of the flow took::

    synth 8 s, floorplan 0 s, pdn 1 s, scan 0 s, place 12 s, cts 75 s,
    groute 26 s, antenna 9 s, route 18 s, extract_route 98 s, repair 29 s,
    extract_repair 101 s, eco 11 s, fill 8 s, final 7 s, gds 50 s,
    extract_final 125 s, final_timing 8 s

and the sign-off run the rest. The verdict and our own checks::

    SIGNOFF PASS mstb: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       88 of 88 items passed
    PASS check-floorplan: 215 passed, 0 failed
    PASS spares: 36 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed
    PASS apb-bridge: 1 passed, 0 failed
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

The final DEF is the same file as run 29's third trial on ``41aeb74``,
whose flow and RTL it shares, and every figure of the sign-off report lies
within the record's bounds.

Pacer change
============

The bench's ``pacing_burst`` (read_path run) reads UNDERFLOW 0 on both
streams with every line whole at the ports; on release 1.5's RTL the same
run read 6 on stream 0 (run 29). The skew run reads 0 and 0 as in 1.5.

Clock structure
===============

The tree stage put a ``buf_4`` root delay ahead of a ``clkinv_8`` first
inverter, 3.318 ns on its estimate against the aim of 3.31 ns. The first
routed repair round read 3.545 ns on the sign-off's extraction and trimmed
the root delay; the second read 3.456 ns and left it::

    root delay trimmed to sky130_fd_sc_hd__buf_6, first inverter sky130_fd_sc_hd__clkinv_8, latest register 3.453 ns
    core_clk latest register 3.456 ns at u_registers.gen_table[0].active_q[202]$_DFF_PP0_/CLK, band 3.40 to 3.50, root delay sky130_fd_sc_hd__buf_6
    PASS clock: ss_100C_1v60 core_clk: 12176 sinks, insertion 3.456 ns (band 3.40 to 3.50), skew 0.298 ns (limit 0.6)

The sign-off's electrical check passes, the trunk's arms within the slew
limit that the root delay choice now keeps.

Overflow
========

The first global route after the tree exceeded the adjusted capacity by
861 tracks, within the aim of 971, and by 3,861 after the repairs at global
route; the detailed router left no violation. The congestion picture
(``runs/congestion.png``) shows the marks in the south row under the bank
0 SRAMs and by the north-east corner.

Before and after
================

=======================================  =========================  =========================
figure                                   1.5 (run 28)               1.6 (run 30)
=======================================  =========================  =========================
setup, func, ss / tt / ff                +2.857 / 4.239 / 4.597     +2.976 / 4.212 / 4.577
setup, shift, ss / tt / ff               +2.857 / 4.463 / 5.154     +2.976 / 4.475 / 5.136
hold, func, ss / tt / ff                 +0.400 / 0.201 / 0.123     +0.499 / 0.249 / 0.130
hold, shift, worst                       +0.129 (ff)                +0.130 (ff)
``core_clk`` insertion / skew, ss        3.465 / 0.357              3.456 / 0.298
``core_clk`` insertion / skew, ff        1.348 / 0.160              1.319 / 0.152
lanes, insertion / skew at ss, worst     1.990 / 0.106              1.707 / 0.113
``pclk`` insertion / skew, ss            0.671 / 0.013              0.694 / 0.015
Gray spread / delay at ss, worst         0.066 / 0.841              0.078 / 0.857
Gray spread / delay at ff, worst         0.019 / 0.260              0.022 / 0.262
IR drop, VDD / VSS                       2.04% / 2.03%              2.05% / 2.04%
power at the workload, of it clocks      170.76 / 20.91 mW          170.25 / 20.88 mW
skew run, UNDERFLOW of streams 0 / 1     0 / 0                      0 / 0
``pacing_burst``, UNDERFLOW 0 / 1        6 / 0 (1.5's RTL, run 29)  0 / 0
mutants caught, draw / control           30 of 30 / 20 of 20        30 of 30 / 20 of 20
coverage, lines / branches               99.9% / 99.8%              99.9% / 99.8%
overflow after the tree / repairs        1,387 / 5,309              861 / 3,861
spare reach, worst register              98.1 um                    98.2 um
cells after synthesis / placed           43,245 / 69,648            43,392 / 68,462
utilization, floorplan / end             45.2% / 60.8%              45.3% / 61.0%
DRC, LVS, antennas                       clean                      clean
=======================================  =========================  =========================

CI
==

``.ci/run`` on a clean clone of ``d69ef28`` (the release's records and
documents on top of ``79ed097``) with an empty ``HOME`` passed 8 of 8 steps
in 177 s.

Bad inputs
==========

``make own-checks-bad`` ran on this layout after the hand-off: the Gray
report, both clock report cases, the scan shift, the four-state run and
release 1.4's APB bridge each failed as they should.

Not run or unchecked
====================

The bench was not run at ``STREAMS`` = 6. The seeds other than 7 were not
run with the final root delay choice (run 29).
