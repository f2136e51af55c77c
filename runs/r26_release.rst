==============================
Run 26: release 1.4 on 472f3f0
==============================

Run 26 is release 1.4's release run. It took a clean clone of ``472f3f0``
into an empty build folder (a link to a folder outside the clone) and ran,
at ``NUM_CORES=8``::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8     3,492 s, exit 2
    make handoff NUM_CORES=8                           108 s, exit 0

``signoff/pending`` held the ``spare_reach`` row found in run 25, so the run
was made with ``--record`` and without the release bars, as run 23 was. The
stages of the flow took::

    synth 21 s, floorplan 1 s, pdn 0 s, scan 1 s, place 28 s, cts 146 s,
    groute 47 s, antenna 14 s, route 35 s, extract_route 188 s, repair 15 s,
    extract_repair 165 s, eco 17 s, fill 12 s, final 14 s, gds 73 s,
    extract_final 218 s, final_timing 15 s

and the sign-off run itself about 40 minutes, ended by its DRC (2,394 s).
The verdict and our own checks::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL check-floorplan: 213 passed, 2 failed
    PASS spares: 36 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

The two failures of the floorplan check are the listed spare reach, one
register of the register block 100.1 um from its second group::

    FAIL spares: 1 of 14788 registers with fewer than two groups within 100.0 um, worst second group 100.1 um (u_registers.entries_q\[11\]$_DFF_PP0_)

``make signoff`` exits 2 on that failure after the sign-off run.

Clock structure
===============

The tree stage put 128 buffers beside the SRAMs' shared inputs, kept
``core_rst_n`` behind a buffer, and balanced the trunk's 19 taps with 18
delay cells, the registers on its estimate from 2.709 to 2.969 ns.
Routed, on the sign-off's extraction (clock report):

=============  ====================  ====================
clock          ss_100C_1v60          ff_n40C_1v95
=============  ====================  ====================
``core_clk``   3.112 / 0.335 ns      1.229 / 0.172 ns
``rx_clk0``    2.229 / 0.069 ns      0.823 / 0.028 ns
``rx_clk1``    1.270 / 0.093 ns      0.477 / 0.042 ns
``rx_clk2``    1.923 / 0.092 ns      0.733 / 0.051 ns
``rx_clk3``    1.952 / 0.121 ns      0.736 / 0.050 ns
``pclk``       0.704 / 0.016 ns      0.285 / 0.008 ns
=============  ====================  ====================

(insertion / skew). Routing added 0.14 ns of insertion and 0.08 ns of skew
at ss to the tree stage's estimate, against 0.26 and 0.16 ns on run 23's
tree from the pin. The sign-off's ``clocks`` check holds the 844 port
registers of ``core_clk`` within 0.095 ns of the 2.824 ns mean arrival.

Overflow
========

The first global route after the tree exceeded the adjusted capacity by
1,077 tracks, against 866 on the same flow before the SRAM input buffers
(runs 24 and 25) and 3,062 in run 23, and by 3,844 after the repairs at
global route; the detailed router left no violation. The aim of 971 tracks
is missed by 106, so the row ``global_route_overflow`` was listed in
``signoff/pending`` again after this run. The congestion picture
(``runs/congestion.png``, drawn by ``flow/picture.tcl`` from this run's
global route) shows the marks in the south row under the bank 0 SRAMs,
where the write side runs, and few in the east strip.

Before and after
================

Run 23's clock figures are given on the flow's extraction, which that run
read, and on the sign-off's (a trial on its layout, *Terceira-MSTB
floorplan*, *Routing*).

=======================================  =========================  =========================
figure                                   1.3.1 (run 23)             1.4 (run 26)
=======================================  =========================  =========================
setup, func, ss / tt / ff                +2.726 / 4.158 / 4.551     +2.778 / 4.190 / 4.562
setup, shift, ss / tt / ff               +2.806 / 4.394 / 5.090     +2.778 / 4.394 / 5.097
hold, func, ss / tt / ff                 +0.427 / 0.214 / 0.129     +0.342 / 0.150 / 0.094
hold, shift, worst                       +0.105 (ff)                +0.094 (ff)
``core_clk`` insertion / skew, ss        3.371 / 0.512 (sign-off    3.112 / 0.335
                                         3.494 / 0.527)
``core_clk`` insertion / skew, ff        1.248 / 0.169              1.229 / 0.172
lanes, insertion / skew at ss, worst     2.213 / 0.105              2.229 / 0.121
``pclk`` insertion / skew, ss            0.771 / 0.014              0.704 / 0.016
Gray spread / delay at ss, worst         0.075 / 0.875              0.072 / 0.876
Gray spread / delay at ff, worst         0.022 / 0.268              0.020 / 0.269
IR drop, VDD / VSS                       2.01% / 2.04%              2.02% / 2.03%
power at the workload, of it clocks      169.14 / 19.44 mW          170.03 / 20.28 mW
overflow after the tree / repairs        3,062 / 3,654              1,077 / 3,844
spares, groups and cells                 60 and 720                 340 and 3,400
spare reach, worst register              144.1 um to each kind      100.1 um to its second
                                                                    group (plan 100 um)
cells after synthesis / placed           43,150 / 65,616            43,150 / 68,747
utilization, floorplan / end             46.0% / 57.6%              45.3% / 60.5%
DRC, LVS, antennas                       clean                      clean
=======================================  =========================  =========================

CI
==

``.ci/run`` on a clean clone of ``10b464c`` (this record and the release's
documents on top of ``472f3f0``) with an empty ``HOME`` passed 9 of 9 steps
in 347 s.

Not run or unchecked
====================

The release bars were not used. The four-seed table of run 24 was not
repeated on this run's flow, which differs from it by the SRAM input
buffers and the port buffer. Clock power at the workload is 2.1 mW within
its goal.
