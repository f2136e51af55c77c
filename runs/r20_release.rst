===================================================================
Run 20: release 1.3, gates split by span, released with one miss
===================================================================

Run 20 took a clean clone of commit ``fd0c7d5`` into an empty build folder
and ran::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8
        make gds                      # synthesis to GDS
        signoff run signoff/mstb.toml -D layout=build/flow --out build/flow/signoff --record
        make own-checks

It ended with exit status 0 after 26 minutes 45 seconds. The flow took
about 7.7 minutes (the tree 57 s, each sign-off extraction about 105 s),
the sign-off about 18.6 minutes (DRC the longest check, 1,113 s) and the
own checks under a minute. ``make clock-power``, ``make correlation``, ``make congestion``,
``make row-count``, ``make row-count-bad``, ``make congestion-bad``, ``make
spare-reach``, ``make readme-picture``, ``make picture`` and ``make
handoff`` followed in the same folder. The record and the picture left the
clone with two changed files (``runs/signoff.csv``, ``runs/layout.png``),
which are committed after it with ``runs/congestion.png``.

The layout is that of the span trial on placer seed 2 (*Terceira-MSTB
floorplan*, *The south row*): the same ``groute.def`` and the same final
DEF (SHA-256 ``77877572...71dcf174``), built there at 3 threads and here at
8.

The release bars were not used. The overflow aim (at most 971 tracks
after the tree) is missed and stays in ``signoff/pending``, which the bars
require empty. Release 1.3 is released from this run with that one miss;
release 1.2 (run 17) stays the last release signed off with the bars.

What changed against run 19
===========================

- Every clock gate whose registers spread over 300 um is split by
  location before the tree (``flow/gate_split.tcl``, ``gate_split span``):
  73 gates into 257 more copies, 590 gates in all.
- The tree builder makes no gate copies of its own (``CTS_ARGS`` empty).
- Placement runs on placer seed 2.
- The tree stage also writes its DEF, which ``make row-count`` reads.

Verdicts
========

::

    PASS  placement    4 of 4 items passed, 111 s
    PASS  slack        42 of 42 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       4 of 4 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 262 s
    PASS  clocks       40 of 40 items passed, 359 s
    PASS  lvs          10 of 10 items passed, 657 s
    PASS  drc          3 of 3 items passed, 1113 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       53 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks (``build/own``)::

    PASS check-floorplan: 211 passed, 0 failed
    PASS spares: 35 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

The frozen table found ports, pins, pin order and outline unchanged
against the footprint (``0 changes`` on each). The ``SIZE``, ``PIN``,
``DIRECTION``, ``USE``, ``LAYER`` and ``RECT`` lines ahead of the
obstructions of the hand-off's LEF abstract, taken by one ``awk`` line from
run 19's and run 20's abstracts, have one SHA-256 (``b87cfa04...dce13c``),
1,103 pins; run 19's had matched release 1.2's.

Goals::

    clock_power_mw    19.443 (at most 22.4)
    power_mw          169.14 (at most 173.4)
    die_area_um2      4.4447e+06 (at most 4.46e+06)

Hand-off::

    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb
    handoff: 6 of them, and 2 layout files, are the sign-off run's by their sums

The folder holds 461 MB. ``row-count-bad`` and ``congestion-bad`` each saw
their report refuse a cut gcell report.

Before and after
================

=====================================  ======================  ======================  ======================
figure                                 1.2 (run 17)            1.3 first (run 19)      1.3 release (run 20)
=====================================  ======================  ======================  ======================
setup, func, ss / tt / ff              +2.709 / 4.144 / 4.536  +2.137 / 4.062 / 4.485  +2.727 / 4.158 / 4.551
setup, shift, ss / tt / ff             +3.120 / 4.551 / 5.198  +2.791 / 4.413 / 5.124  +2.806 / 4.394 / 5.090
hold, func, ss / tt / ff               +0.518 / 0.254 / 0.138  +0.510 / 0.260 / 0.138  +0.427 / 0.214 / 0.129
hold, shift, ss / tt / ff              +0.518 / 0.254 / 0.138  +0.526 / 0.260 / 0.138  +0.427 / 0.189 / 0.105
clock power, ``core_clk``              17.62 mW                17.36 mW                17.29 mW
clock power, lanes 0 to 3              0.60/0.48/0.43/0.48     0.60/0.55/0.42/0.44     0.58/0.35/0.64/0.46
clock power, ``pclk``, all trees       0.12, 19.73 mW          0.11, 19.48 mW          0.12, 19.44 mW
power at the workload, leakage (tt)    169.8, 0.142 mW         168.8, 0.142 mW         169.1, 0.142 mW
``core_clk`` insertion / skew, ss      3.417 / 0.364 ns        3.466 / 0.514 ns        3.370 / 0.512 ns
``core_clk`` insertion / skew, ff      1.287 / 0.125 ns        1.314 / 0.193 ns        1.248 / 0.169 ns
lanes, insertion / skew at ss, worst   2.042 / 0.092 ns        1.844 / 0.088 ns        2.213 / 0.105 ns
``pclk`` insertion / skew, ss          0.688 / 0.028 ns        0.666 / 0.017 ns        0.771 / 0.014 ns
Gray spread / delay at ss, worst       0.132 / 0.909 ns        0.056 / 0.851 ns        0.075 / 0.875 ns
Gray spread / delay at ff, worst       0.039 / 0.278 ns        0.016 / 0.261 ns        0.022 / 0.268 ns
IR drop, VDD / VSS                     2.04% / 2.05%           2.03% / 2.04%           2.01% / 2.04%
cells after synthesis                  43,394                  43,394                  43,394
spare cells, placed cells              none, 66,274            720, 66,712             720, 65,616
clock gates on the trees               627                     607                     590
spare reach, farthest register         none                    144.5 um                144.1 um
utilization, floorplan / end           46.0% / 58.1%           46.0% / 57.8%           46.0% / 57.6%
overflow after the tree / repairs      4,674 / 5,395           4,314 / 4,558           3,062 / 3,654
south row excess (``make row-count``)  not counted             2,565                   867
DRC, router violations                 0, 0                    0, 0                    0, 0
=====================================  ======================  ======================  ======================

The gate counts are the tree stage's report (``reports/cts_gates.txt``),
the 333 gates of the RTL among them; run 19's comes from the trial that
rebuilt its layout exactly (the same ``groute.def``).

Hold at ff in shift, +0.105 ns, is the thinnest figure and lies 45 ps above
the release's aim of +0.060 ns. The lane clock ``rx_clk2`` is the deepest
lane tree, 2.213 ns at ss against its 3.0 ns limit.

Overflow after the tree
=======================

``make congestion`` on the tree's database::

    total overflow: 3062 tracks in 2345 gcells (743 horizontal, 1602 vertical)
    met1     horizontal    327660    154912   47.28%       862   28.2%
    met2     vertical      397853    276731   69.56%      1853   60.5%
    met3     horizontal    394570    171024   43.34%       166    5.4%
    met4     vertical      281366    137721   48.95%       181    5.9%
    west             181       198    6.5%           5       193
    east            1388      1799   58.8%           1      1798
    south            701       983   32.1%         944        39

``make row-count`` (excerpt)::

    Nets across vertical cuts of the row (driven by a repair buffer in brackets), against 498 tracks:
      kind                                       x = 300       x = 450       x = 600
      data into the write staging              241 (183)     237 (159)     215 (132)
      write select, address and control          92 (89)      105 (99)      111 (98)
      data out of the write staging              40 (22)       52 (33)       50 (36)
      clock: write staging branches               18 (0)        13 (0)        16 (0)
      all                                      414 (304)     432 (308)     417 (283)
    Router's excess in the row and its halo: 867 horizontal, 25 vertical

``runs/congestion.png`` draws the router's report over the layout (``make
picture``): the marks are few in the south row, left at its west end, and
fill the middle of the east strip, where the read side's data runs the
strip's length. Run 19 had 2,565 in the row; the east strip held about as
much on seed 2 with run 19's flow.

Correlation
===========

===============  =================  =====================  ========
figure (ns)      flow's extraction  flow on sign-off SPEF  sign-off
===============  =================  =====================  ========
func setup, ss   +2.572             +2.729                 +2.727
func hold, ff    +0.129             +0.129                 +0.129
shift setup, ss  +2.790             +2.806                 +2.806
shift hold, ff   +0.097             +0.105                 +0.105
===============  =================  =====================  ========

The flow on the sign-off's SPEF agrees with the sign-off within 2 ps. The
flow's own extraction reads func setup 155 ps pessimistic, on a read side
path from a control FIFO's head register to a filler register; the routed
repairs time on the sign-off's parasitics, so they were not misled by it.
Why the two extractions differ on that path was not looked into.

CI
==

``.ci/run`` on a clean clone of ``e873f50`` (the documents and records of
this release on top of ``fd0c7d5``) with an empty ``HOME`` passed 8 of 8
steps in 2 minutes 24 seconds.

Not run or unchecked
====================

- The release bars (``make release``): the pending overflow row.
- The span split met the ``core_clk`` insertion limit on seed 2 alone of
  the four placements measured; a change that moves the placement can take
  the insertion over 3.5 ns again (*The south row*).
- The east strip's share of the overflow was not worked on.
- Carried from run 19: a fix of 30 gates reaches its spares at 175 to 347
  um (median by unit), the spares' reach is a straight line (design review
  D2, D3); no metal fill or density check; SRAM insides not in DRC or LVS;
  SRAM timing typical only; shift models at ss and ff only.
