================================================
Run 17: release 1.2, SIGNOFF PASS with the bars
================================================

The release run of 1.2 took a clean clone of commit ``da80fd0`` into an
empty build folder and ran ``make release NUM_CORES=8``, which is::

    make signoff SIGNOFF_ARGS=--release
        make gds                      # 1.2 to GDS
        signoff run signoff/mstb.toml -D layout=build/flow --out build/flow/signoff --release
        make own-checks
    make handoff                      # views, reports and manifest

It ended with exit status 0 after 30 minutes 23 seconds. The flow to GDS took 8
minutes: placement 16 s, the clock tree stage 72 s, global route 33 s,
detailed route 19 s, the two sign-off extractions 109 and 113 s, the
routed repairs 32 and 12 s, and the GDS 44 s. The sign-off took 21 minutes
(DRC 21 of them, beside the other checks), and the own checks and the
hand-off the rest.

The goals of the configuration read 19.73 mW of clock power against at most
22.4 mW and 169.8 mW in all against at most 173.4 mW, and the frozen table
found the ports, pins, pin order and outline as in the footprint of
releases 1.0 and 1.1.

The layout rebuilt exactly: ``build/flow/final.def`` has the SHA-256
``bc752b728daea965a13d4a0adf9ac596c75627e5f6e1d69ce35746ebaac8bef1`` of
run 16, so every layout figure below is run 16's as well, and the record
check compared the run's figures with run 16's.

Verdicts
========

::

    PASS  frozen       4 of 4 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 265 s
    PASS  lvs          10 of 10 items passed, 755 s
    PASS  drc          3 of 3 items passed, 1251 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       55 of 55 items passed, 0 s
    SIGNOFF PASS mstb: 31 passed; not applicable: rebuilt, levels, faults

Own checks (``build/own``)::

    PASS check-floorplan: 173 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

Hand-off::

    handoff: gray-report: 18 passed
    handoff: clock-report: 32 passed
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb
    handoff: 6 of them, and 2 layout files, are the sign-off run's by their sums

The folder holds 467 MB. Its manifest names commit ``da80fd0``, a clean
working tree, the configuration ``mstb`` and its verdict. The GDS, the final
DEF and the SRAM's LEF carry the sums that the sign-off report lists for
the files it read, and the two netlists and three SPEF files are the sign-off
run's own.

Against release 1.1
===================

Sign-off figures unless marked (clock report and Gray report, on the flow's
extracted parasitics with the constraints' 5% derate). Slack is in ns.

=========================================  ==========================  ==========================
figure                                     run 15 (1.1)                run 17 (1.2)
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +1.446 / +4.092 / +4.504    +2.709 / +4.144 / +4.536
hold, func, ss / tt / ff                   +0.371 / +0.137 / +0.032    +0.518 / +0.254 / +0.138
setup, shift, ss / tt / ff                 +2.978 / +4.491 / +5.167    +3.120 / +4.551 / +5.198
hold, shift, ss / tt / ff                  +0.451 / +0.137 / +0.032    +0.518 / +0.254 / +0.138
clock power, ``core_clk``                  22.29 mW                    17.62 mW
clock power, lanes 0 to 3                  0.51, 0.79, 0.57, 0.71 mW   0.60, 0.48, 0.43, 0.48 mW
clock power, ``pclk``                      0.12 mW                     0.12 mW
clock power, all trees                     24.99 mW                    19.73 mW
power at the workload, tt                  173.5 mW                    169.8 mW
clock gates (RTL 333), copies              1,768, 1,435                627, 294
clock buffers and inverters                2,312                       1,874
``core_clk`` insertion / skew, ss          3.336 / 0.426 (clock rep.)  3.417 / 0.364
``core_clk`` insertion / skew, ff          1.239 / 0.165               1.287 / 0.125
``rx_clk0`` to 3 insertion, ss             1.71, 1.45, 1.81, 1.48      1.52, 1.58, 1.37, 2.04
``rx_clk0`` to 3 skew, ss                  0.09, 0.16, 0.09, 0.09      0.08, 0.09, 0.06, 0.09
``pclk`` insertion / skew, ss              0.775 / 0.028               0.688 / 0.028
Gray spread / delay, worst, ss             0.113 / 0.878               0.132 / 0.909
Gray spread / delay, worst, ff             0.034 / 0.270               0.039 / 0.278
IR drop VDD / VSS                          2.038% / 2.052%             2.036% / 2.045%
cells after synthesis / placed             43,394 / 64,007             43,394 / 66,274
DRC violations, LVS                        0, clean                    0, clean
=========================================  ==========================  ==========================

1.1's placed cells and clock trees are the ECO layout's, whose 1.0 part
kept 1.0's trees. The lane clock figures of 1.1 are from its clock report
(run 14, the same layout).

Correlation
===========

Worst slack in ns on the final layout: the flow's own extraction (the final
stage), the flow's timing on the sign-off run's parasitics (``make
correlation``, run 16), and sign-off.

==================  ================  ==================  =========
figure              flow, own         flow, sign-off's    sign-off
                    extraction        parasitics
==================  ================  ==================  =========
setup, func, ss     +2.700            +2.712              +2.709
hold, func, ff      +0.136            +0.116              +0.138
setup, shift, ss    +3.055            +3.120              +3.120
hold, shift, ff     +0.136            +0.116              +0.138
==================  ================  ==================  =========

Setup agrees within 3 ps. Hold on the sign-off parasitics reads 22 ps low,
on an output budget (``osd_out[114]``) that counts from another register
near the mean clock arrival than sign-off's, which the routed repairs take
as the safe side. The cause of each figure and the trials that led to the
flow are in run 16's record.

CI
==

``.ci/run`` on a clean clone of ``816229a``, the commit of this record's
first version, with an empty home folder: 8 of 8 steps passed in 2 minutes
43 seconds (sources, bench, coverage and mutants 73 s, the flow through
placement 19 s, equivalence 13 s, early sign-off 55 s, the floorplan check,
its bad case and the hand-off manifest's bad cases).

What was not run or checked
===========================

- DRC and LVS took the kit's SRAM as a black box, and DRC ran without the
  density rules, since the layout has no metal fill.
- The SRAM has only a typical timing view, which stands in at ss and ff.
- The hand-off's Liberty models, LEF and SDC are written by the flow from
  the final database, on the sign-off run's SPEF files; only the GDS, DEF,
  SRAM LEF, netlists and SPEF files are tied to the run by their checksums.
- The `shift` timing models cover ss and ff, not tt.
- Carried from release 1.1: an ``EB_PEAK`` clear in flight during
  ``presetn`` is not tested, and the clear-in-a-peak-cycle rule is checked
  by an RTL assertion only (design review P4, P14).
