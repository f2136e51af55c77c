==============================
Run 28: release 1.5 on 820a8ba
==============================

Run 28 is release 1.5's release run. It took a clean clone of ``820a8ba``
into an empty build folder (a link to a folder outside the clone) and ran,
at ``NUM_CORES=8``::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8     1,739 s, exit 0
    make handoff NUM_CORES=8                           56 s, exit 0

``tb/pending`` held the ``global_route_overflow`` row, so the run was made
with ``--record`` and without the release bars, as runs 23 and 26 were.
The stages of the flow took::

    synth 9 s, floorplan 0 s, pdn 1 s, scan 0 s, place 12 s, cts 68 s,
    groute 33 s, antenna 10 s, route 18 s, extract_route 105 s, repair 25 s,
    extract_repair 107 s, eco 11 s, fill 8 s, final 7 s, gds 46 s,
    extract_final 145 s, final_timing 10 s

and the sign-off run the rest. The verdict and our own checks::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS check-floorplan: 215 passed, 0 failed
    PASS spares: 36 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed
    PASS apb-bridge: 1 passed, 0 failed
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

Every figure of the sign-off report but the simulation time and the mutant
score equals run 27's trial of the same flow and RTL in the main build
folder, which lacked the ``control_full`` test: the mutant draw caught 29
of 30 there and 30 of 30 here.

Clock structure
===============

The tree stage balanced the trunk's 19 taps with 25 delay cells, the
registers on its estimate from 2.895 to 3.150 ns, and the root delay
became ``clkbuf_16`` with the ``clkinv_16`` first inverter, 3.339 ns on the
estimate against the aim of 3.31 ns. Routed, the first repair round read
3.465 ns on the sign-off's extraction, within 25 ps of the band's middle,
so no trim was made::

    core_clk latest register 3.465 ns at u_write_side.u_writer.gen_stream[1].gen_entry[0].word_q[42]$_DFF_P_/CLK, band 3.40 to 3.50, root delay sky130_fd_sc_hd__clkbuf_16
    PASS clock: ss_100C_1v60 core_clk: 12172 sinks, insertion 3.465 ns (band 3.40 to 3.50), skew 0.357 ns (limit 0.6)

Routing added 0.13 ns of insertion and 0.10 ns of skew to the estimate.

Overflow
========

The first global route after the tree exceeded the adjusted capacity by
1,387 tracks and by 5,309 after the repairs at global route; the detailed
router left no violation. The aim of 971 tracks is missed by 416, and the
row stays in ``tb/pending`` (run 27 gives the cause). The congestion
picture (``runs/congestion.png``) shows the marks in the south row under
the bank 0 SRAMs and in the east strip by the ports.

Before and after
================

=======================================  =========================  =========================
figure                                   1.4 (run 26)               1.5 (run 28)
=======================================  =========================  =========================
setup, func, ss / tt / ff                +2.778 / 4.190 / 4.562     +2.857 / 4.239 / 4.597
setup, shift, ss / tt / ff               +2.778 / 4.394 / 5.097     +2.857 / 4.463 / 5.154
hold, func, ss / tt / ff                 +0.342 / 0.150 / 0.094     +0.400 / 0.201 / 0.123
hold, shift, worst                       +0.094 (ff)                +0.129 (ff)
``core_clk`` insertion / skew, ss        3.112 / 0.335              3.465 / 0.357
``core_clk`` insertion / skew, ff        1.229 / 0.172              1.348 / 0.160
lanes, insertion / skew at ss, worst     2.229 / 0.121              1.990 / 0.106
``pclk`` insertion / skew, ss            0.704 / 0.016              0.671 / 0.013
Gray spread / delay at ss, worst         0.072 / 0.876              0.066 / 0.841
Gray spread / delay at ff, worst         0.020 / 0.269              0.019 / 0.260
IR drop, VDD / VSS                       2.02% / 2.03%              2.04% / 2.03%
power at the workload, of it clocks      170.03 / 20.28 mW          170.76 / 20.91 mW
skew run, UNDERFLOW of streams 0 / 1     0 / 0 with the pacing      0 / 0 at ``PACE`` 4 and 20,
                                         loop off, pre-filled       started at the first LS
mutants caught, draw / control           30 of 30 / 20 of 20        30 of 30 / 20 of 20
overflow after the tree / repairs        1,077 / 3,844              1,387 / 5,309
spare reach, worst register              100.1 um (plan 100 um)     98.1 um
cells after synthesis / placed           43,150 / 68,747            43,245 / 69,648
utilization, floorplan / end             45.3% / 60.5%              45.2% / 60.8%
DRC, LVS, antennas                       clean                      clean
=======================================  =========================  =========================

CI
==

``.ci/run`` on a clean clone of ``820a8ba`` with an empty ``HOME`` passed 8
of 8 steps in 195 s, and on ``c0af3b3`` (the release's records and documents
on top of it) in 217 s.

Not run or unchecked
====================

The release bars were not used. ``make own-checks-bad`` ran on this
layout after the hand-off (20 s): the Gray report, both clock report cases
(the delayed SRAM pin and the root delay taken out), the scan shift, the
four-state run and the APB bridge of release 1.4 each failed as they
should. The bench was not run at ``STREAMS`` = 6.
