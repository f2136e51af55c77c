=========================================
Run 15: release 1.1, SIGNOFF PASS on both
=========================================

The release run of 1.1 took a clean clone of commit ``ec48323`` into an
empty build folder and ran ``make release NUM_CORES=8``, which is::

    make signoff SIGNOFF_ARGS=--release
        make gds                      # 1.0 to GDS
        signoff run signoff/mstb.toml -D layout=build/flow --out build/flow/signoff --release
        make own-checks               # on 1.0
        make eco-signoff
            make eco                  # the patch, its synthesis and the ECO layout
            signoff run signoff/mstb_eb_peak.toml --out build/eco/signoff --release
            make eco-own-checks       # on the ECO layout and the patched RTL
    make handoff                      # the ECO layout's views, reports and manifest

It ended with exit status 0 after 55 minutes 19 seconds: 1.0 to GDS in 4
minutes, its sign-off in 23 (DRC 22.6 of them), the ECO's build in 7, with
its two sign-off extractions 2.2 minutes each, the ECO's sign-off in 20
(DRC 19.7), and the own checks and the hand-off in the rest.

The 1.0 layout rebuilt exactly: ``build/flow/final.def`` has the SHA-256
``7c43654e6e3983fd847fa64dd2d2e6ea6b139dd1ad9c1c6a7d6e7862ca37bf6a`` of runs
11 to 13. The ECO's ``build/eco/final.def`` is the same file as run 14's
(SHA-256 ``6addb007adbd679b46a55dd735695134b81a2f737b82bbc3e7687239670cd0b8``).

Verdicts
========

1.0, with the release bars::

    PASS  drc          3 of 3 items passed, 1356 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO, with the release bars::

    PASS  mutants      2 of 2 items passed, 179 s
    PASS  frozen       7 of 7 items passed, 287 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       55 of 55 items passed, 0 s
    SIGNOFF PASS mstb_eb_peak: 31 passed; not applicable: rebuilt, levels, faults

Own checks on 1.0 (``build/own``) and on the ECO (``build/eco/own``)::

    PASS check-floorplan: 86 passed, 0 failed      PASS check-floorplan: 170 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed          PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed         PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed              PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed                PASS xcheck: 2 passed, 0 failed

Hand-off::

    handoff: gray-report: 18 passed
    handoff: clock-report: 32 passed
    handoff: 15 files and mstb_manifest.txt in build/eco/handoff, SIGNOFF PASS of mstb_eb_peak

The folder holds 524 MB. Its manifest names commit ``ec48323``, a clean
working tree, the configuration ``mstb_eb_peak`` and its verdict, and the
GDS as the one that the sign-off run read.

The ECO's frozen figures
========================

=====================  =====
figure                 value
=====================  =====
cells added            449
cells removed          89
cells resized          0
cells moved            0
nets routed again      1,122
=====================  =====

Counted from the two DEFs, the new instances are 287 gates of the new read
select and peak logic, the 20 peak registers, three clock leaf buffers, 138
repair buffers, an antenna buffer and an antenna diode: 450, of which the
sign-off count takes 449 (the diode presumably left out, as in its cell
counts). The 89 removed are the gates of the replaced read select with their
repair buffers and diodes. No 1.0 cell moved or changed size.

Against run 11
==============

Sign-off figures, and the clock and Gray rows from the own reports on the
flow's extraction. Run 15's figures are those of run 14, which the record
check confirmed within its 2%, and the DEF is the same file.

=========================================  ===========================  ===========================
figure                                     run 11 (1.0)                 run 15 (1.1)
=========================================  ===========================  ===========================
setup, func, ss / tt / ff (ns)             +2.108 / +4.088 / +4.502     +1.446 / +4.092 / +4.504
hold, func, ss / tt / ff (ns)              +0.371 / +0.137 / +0.032     +0.371 / +0.137 / +0.032
setup, shift, ss / tt / ff (ns)            +2.979 / +4.491 / +5.167     +2.978 / +4.491 / +5.167
hold, shift, ss / tt / ff (ns)             +0.445 / +0.137 / +0.032     +0.451 / +0.137 / +0.032
``core_clk`` insertion / skew, ss (ns)     3.318 / 0.408                3.336 / 0.426
``core_clk`` insertion / skew, ff (ns)     1.239 / 0.165                1.239 / 0.165
lane clocks, worst, ss (ns)                1.810 / 0.156                1.812 / 0.156
lane clocks, worst, ff (ns)                0.691 / 0.053                0.691 / 0.053
``pclk``, ss (ns)                          0.776 / 0.029                0.775 / 0.028
``pclk``, ff (ns)                          0.308 / 0.010                0.308 / 0.009
Gray spread / delay, worst, ss (ns)        0.113 / 0.878                0.113 / 0.878
Gray spread / delay, worst, ff (ns)        0.034 / 0.270                0.034 / 0.270
IR drop VDD / VSS                          2.034% / 2.052%              2.038% / 2.052%
power at tt, workload                      173.1 mW                     173.5 mW
clock slew at tt, worst                    129.9 ps                     134.7 ps
DRC violations, LVS                        0, clean                     0, clean
mutants, all and control draws             30 of 30, 20 of 20           30 of 30, 20 of 20
=========================================  ===========================  ===========================

The thinnest slack per mode: setup in ``func`` +1.446 ns at ss, on the ECO's
fill path from lane 3's read pointer to ``gen_peak[3].peak_q[0]``; hold in
``func`` and ``shift`` +0.032 ns at ff, on 1.0 paths that the ECO did not
touch. The skew run's ``EB_PEAK`` read 4, 4, 2 and 3 words on lanes 0 to 3.

CI
==

``.ci/run`` on a clean clone of ``3f71a46``, the commit after this record's
first version, with an empty home folder: 11 of 11 steps passed in 4
minutes 57 seconds, among them the patch applied and the ECO
configuration's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` (104 seconds).

What was not run or checked
===========================

- DRC and LVS took the kit's SRAM as a black box, and DRC ran without the
  density rules, since neither layout has metal fill.
- The SRAM has only a typical timing view, which stands in at ss and ff.
- The ECO's patch rests on random-value comparison to find the changed
  register inputs. The sign-off ``equiv`` check proved the ECO netlist equal
  to the resynthesized patched RTL, so a missed input would have shown there.
- The bench cannot see the clear-in-the-cycle-of-a-peak rule at the pins; an
  assertion in the register block checks it (review row P14). An
  ``EB_PEAK`` clear in flight during ``presetn`` is not tested (row P4).
- The hand-off views were written from the ECO's final database as the flow
  wrote them; only the GDS is tied to the sign-off run by its checksum.
