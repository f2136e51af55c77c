========================================================================
Run 11: staging overflow and third control slot fixed, gate copies, PASS
========================================================================

Two RTL changes went in after the freeze, each with its reason in the
design review (W1 and W3). The packer now bounds each stream's write
staging and drops a word that the staging could not hold, as at a full
region, so that lines under the 640-byte minimum are counted in
``OVERFLOW`` and break the stream instead of corrupting it silently. Test
short_lines, written for that change, then found that the slot filler sent
data past a third control slot in one port group. The filler now stops the
stream's data there. The global router's overflow left ``signoff/pending``,
since the specification sets no bar on it, and the pending list is empty.

A clean checkout of commit ``dfcb66e`` was rebuilt from an empty
``build/`` with ``make signoff picture readme-picture NUM_CORES=8
SIGNOFF_ARGS=--record`` in 30 minutes 19 seconds: the layout to GDS and
the views in 5 minutes, the sign-off command in 24 minutes, the own checks
and pictures in the last minute.

Clock insertion
===============

The first build of the staging change (commit ``c290e72``, trial builds
in a scratch clone) put the ``core_clk`` insertion at 3.717 ns at ss,
against the 3.5 ns limit. Most of the tree sat 0.3 ns later than in run
10, and the latest registers were those of the write staging entries in
the south-west, each entry's 128 registers on one clock gate spread over
about 800 x 750 um::

    clkbuf_leaf_1_core_clk       (272.8, 168.6)   2.340
    gen_entry[3].u_gate.u_gate   (289.8, 163.2)   2.775   sdlclkp_4
    clkbuf_0__00756_             (293.9, 157.8)
    clkbuf_2_0__f__00756_        ( 52.9, 277.4)   3.274
    clkbuf_leaf_3__00756_        ( 52.0, 206.7)   3.711
    word_q[80] clock pin         ( 53.8, 307.4)   3.717

The tree builder copies clock gates only after the tree is balanced, and
the branch below this gate took 0.94 ns. The clock tree script now copies
every gate whose registers spread over more than 150 um before the tree,
splitting the registers by location (``flow/cts.tcl``, *Clock gate
copies*). The trials on that netlist, each judged at the tree and after
routing:

==================================================  ===================  ==============
change                                              tree's own latency   insertion, ss
==================================================  ===================  ==============
none                                                3.08 to 3.30 ns      3.717 ns
gate copies (118 gates, 527 copies)                 2.88 to 3.26 ns      3.490 ns
gate copies, root buffer at the registers' middle   3.11 to 3.34 ns      not routed
gate copies, 300 um between tree cells              4.20 to 4.41 ns      not routed
gate copies, non-default rule on every level        2.88 to 3.26 ns      3.486 ns
gate copies, no copies by the tree builder          3.68 to 3.87 ns      not routed
==================================================  ===================  ==============

Only the gate copies were kept. The non-default rule on every level gained
4 ps and raised the global route's overflow after repairs to 3,144 tracks.
On the final RTL the insertion was 3.763 ns without the copies and 3.318
ns with them.

Sign-off
========

The last lines of the run::

    PASS  lvs          10 of 10 items passed, 870 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1458 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       44 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mstb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check compared nothing, since ``--record`` wrote the figures of
this run into ``runs/signoff.csv``. The new goal on the die area read
4,444,663 um2 against 4,460,000.

Own checks::

    PASS check-floorplan: 86 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

Before and after
================

Figures from the sign-off command unless marked (clock report, Gray report,
flow). Slack is in ns, with 5% OCV and the SDC's uncertainty.

=================================  =====================  =====================
figure                             run 10                 run 11
=================================  =====================  =====================
cells after synthesis              43,163                 42,918
cells placed, with taps            63,657                 63,646
registers                          14,764                 14,768
die                                2403.04 x 1849.60 um,  the same
                                   4,444,663 um2
utilization at floorplan, end      45.9%, 56.5%           45.9%, 57.7%
setup, func, ss / tt / ff          +2.103 / +4.093 /      +2.108 / +4.088 /
                                   +4.516                 +4.502
hold, func, ss / tt / ff           +0.377 / +0.187 /      +0.371 / +0.137 /
                                   +0.100                 +0.032
setup, shift, ss / tt / ff         +2.842 / +4.447 /      +2.979 / +4.491 /
                                   +5.136                 +5.167
hold, shift, ss / tt / ff          +0.500 / +0.186 /      +0.445 / +0.137 /
                                   +0.099                 +0.032
``core_clk`` insertion, skew, ss   3.421, 0.423           3.318, 0.408
``core_clk`` insertion, skew, ff   1.293, 0.165           1.239, 0.165
lane clocks insertion, skew, ss    at most 1.804, 0.069   at most 1.810, 0.156
lane clocks insertion, skew, ff    at most 0.683, 0.039   at most 0.691, 0.053
``pclk`` insertion, skew, ss       0.608, 0.015           0.776, 0.029
Gray spread, ss / ff               at most 0.080 / 0.022  at most 0.113 / 0.034
Gray launch to first stage, ss/ff  at most 0.874 / 0.266  at most 0.878 / 0.270
IR drop, VDD                       2.023% (36.4 mV)       2.034% (36.6 mV)
IR drop, VSS                       2.035% (36.6 mV)       2.052% (36.9 mV)
power, workload at tt              168.7 mW               173.1 mW
global route after the tree        1,432 tracks           971 tracks
(flow), after its repairs          1,347 tracks           1,415 tracks
router violations, DRC             0, 0                   0, 0
coverage, lines and branches       99.8%, 99.4%           99.6%, 99.3%
mutants                            30 of 30, 20 of 20     30 of 30, 20 of 20
=================================  =====================  =====================

Every gcell edge over the global router's adjusted capacity still had free
real tracks, and the detailed router converged to no violation, as in runs
7 to 10. The clock power rose from 19.6 to 24.9 mW with the 527 gate
copies and their leaves.

Hold at ff
==========

The thinnest slack is hold at ff, +0.032 ns in both modes, on one scan
connection between two SRAM read data registers::

    u_stream_ram.rd_data[151]/CLK   1.083   clkbuf_leaf_165_core_clk
    u_stream_ram.rd_data[152]/CLK   1.345   clkbuf_leaf_817_core_clk
    hold26863 (clkbuf_1) on Q to SCD, slack 0.0319 (MET)

The chain joins neighbours by location, and these two hang on branches
0.26 ns apart at ff. The flow's own extraction put the worst hold at ff
at +0.078 ns, above the routed repairs' threshold of 0.025 ns, so no repair
round ran. The next paths are at +0.063 ns and above. The slack is positive with
the 50 ps hold uncertainty on top, and nothing was changed for it.

What was not run
================

DRC and LVS took the SRAMs as black boxes, and DRC ran without the density
rules. Paths through the SRAMs rest on its typical-only timing view. The
trial builds were made in scratch clones and are recorded only here.
