==================================================================
Run 23: release 1.3.1, the metal-only ECO, signed off on both
==================================================================

Run 23 took a clean clone of commit ``f386a0c`` into an empty build folder
and ran, at a pinned thread count::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8
        make gds                      # release 1.3: synthesis to GDS
        signoff run signoff/mstb.toml -D layout=build/flow --out build/flow/signoff --record
        make eco-signoff              # the ECO on 1.3's routed database
            signoff run signoff/mstb_ro_error.toml --out build/eco/signoff --record
            make eco-own-checks check-floorplan-eco-bad eco-report eco-layers
    make handoff NUM_CORES=8

``make signoff`` ended with exit status 0 after 108 minutes 19 seconds
(6,499 s), ``make handoff`` with exit status 0 after 2 minutes 37 seconds.
Then ``make eco-readme-picture`` drew ``runs/layout.png`` in the same
folder, and ``make own-checks`` ran the own checks on the rebuilt 1.3
layout for the before column below. The record and the picture left the
clone with two changed files (``runs/signoff.csv``, ``runs/layout.png``),
which are committed after it.

This run took more than twice as long as the same command at ``0bc13f3`` (49
minutes, on the machine that the project used before): the machine was
replaced, and the two sign-off runs, each ended by its DRC, took 2,612 s
on the base and 2,408 s on the ECO layout, against 1,113 s for run 20's. The stages themselves are these (the
flow's log lines)::

    synth 19 s, place 24 s, cts 119 s, groute 53 s, antenna 14 s, route 26 s,
    extract_route 226 s, repair 43 s, extract_repair 204 s, eco 15 s, fill 11 s,
    final 21 s, gds 69 s                                   # release 1.3
    extract_final 268 s                                    # sign-off parasitics of 1.3
    eco_patch 29 s, eco_final 19 s, eco_gds 64 s, eco_synth 14 s
    eco_report 21 s

The release bars were not used. Release 1.3's overflow aim (at most 971
tracks after the tree) is missed on the base layout, which the ECO keeps,
and stays in ``signoff/pending``, which the bars require empty. Release
1.3.1 is released from this run with that one miss.

Release 1.3 rebuilt
===================

The final DEF of the base flow has SHA-256
``77877572552f1506752c6660760ea08748d296450c18b8d4977d99d371dcf174``, run
20's. Its sign-off run gave the figures of run 20 again (setup at ss
+2.7268 ns, hold at ff in shift +0.10484 ns, power 169.14 mW), and the
``mstb`` rows of ``runs/signoff.csv`` are unchanged.

Verdicts
========

Release 1.3, ``signoff/mstb.toml`` (the slowest checks)::

    PASS  frozen       4 of 4 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 596 s
    PASS  power        8 of 8 items passed, 716 s
    PASS  routing      6 of 6 items passed, 1126 s
    PASS  lvs          10 of 10 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 2612 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       53 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.3.1, ``signoff/mstb_ro_error.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        20 of 20 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 286 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 546 s
    PASS  frozen       8 of 8 items passed, 550 s
    PASS  gatesim      24 of 24 items passed, 553 s
    PASS  rtl          6 of 6 items passed, 624 s
    PASS  lvs          10 of 10 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 2408 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       55 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mstb_ro_error: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proved the ECO netlist equal to the synthesis of the patched RTL
(615 outputs, 14,788 registers, 472 SRAM inputs), and ``rtl`` equal to the
patched RTL itself (615 outputs, 14,783 registers). The patched bench
passed 20 of 20 runs, the read-only test among them in the ``apb`` run
(``bench_read_only_copy_hits=2``); coverage of the patched RTL 99.878% of
lines and 99.819% of branches (line 537 of the registers, a counter's
saturation at 0xFFFF, not reached, as on 1.3); mutants 30 of 30 and 20 of 20
caught; the gate-level bench 24 of 24 on the ECO netlist.

Own checks on the ECO layout (``build/eco/own``)::

    PASS check-floorplan: 225 passed, 0 failed
    PASS spares: 51 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed
    check-floorplan-eco-bad: every fault was caught      # 9 damaged inputs

Frozen and goals
================

The ECO configuration's ``frozen`` table compared the ECO layout with 1.3's
routed DEF and found 0 changes in each of ``ports``, ``pins``,
``pin_order``, ``outline``, ``base_layers``, ``clock_tree``,
``layer/met5`` and ``layer/via4``. Goals::

    cells_added        0 (at most 0)
    cells_removed      0 (at most 0)
    cells_moved        0 (at most 0)
    cells_resized      0 (at most 0)
    nets_rerouted     37 (at most 50)
    clock_power_mw    19.444 (at most 22.4)
    power_mw          169.14 (at most 173.4)
    die_area_um2      4.4447e+06 (at most 4.46e+06)

The 37 nets are the patch's 25 (12 new, 13 that gained or lost pins) and 12
neighbours that the router moved, as in run 22.

Hand-off::

    handoff: 16 files and mstb_manifest.txt in build/eco/handoff, SIGNOFF PASS of mstb_ro_error
    handoff: 6 of them, and 2 layout files, are the sign-off run's by their sums

The folder holds 461 MB; its manifest names commit ``f386a0c...`` and the
configuration ``mstb_ro_error``.

The patch
=========

``eco_patch`` (29 s) read the signals by the registers that drive them,
placed each gate of ``eco/ro_error_gates.tcl`` on the nearest free spare of
its kind, routed 25 nets again with 0 routing violations, 0 nets over the
antenna limit and 0 slew, capacitance and fanout violations. The spares
that it used (``build/eco/reports/eco_spares.txt``; distance in um, centre
to centre, to each cell that the gate joins):

==================  =====  ======================  ==================================================================
gate                kind   spare                   joins
==================  =====  ======================  ==================================================================
not_addr4           nand2  ``spare_g33_nand2_0``   ``spare_g33_nor2_0`` 2.3, ``address_q[4]`` 90.8
c_not_a             nor2   ``spare_g33_nor2_0``    ``spare_g33_a21oi_0`` 13.8, ``spare_g33_nand2_0`` 2.3, ``address_q[2]`` 72.0
low_word_n          a21oi  ``spare_g33_a21oi_0``   ``_29284_`` 31.8, ``rebuffer15742`` 96.6, ``spare_g33_inv_1`` 8.3, ``spare_g33_nor2_0`` 13.8
low_word            inv    ``spare_g33_inv_1``     ``spare_g33_a21oi_0`` 8.3, ``spare_g33_mux2_0`` 4.6
high_word           o21ai  ``spare_g33_o21ai_0``   ``_29281_`` 36.4, ``rebuffer15742`` 107.7, ``spare_g33_mux2_0`` 18.3
word_select         mux2   ``spare_g33_mux2_0``    ``spare_g32_a21oi_0`` 224.9, ``spare_g33_inv_1`` 4.6, ``spare_g33_o21ai_0`` 18.3, ``address_q[3]`` 58.3
not_addr10          inv    ``spare_g33_inv_0``     ``spare_g32_a21oi_0`` 217.5, ``address_q[10]`` 140.7
read_only           a21oi  ``spare_g32_a21oi_0``   ``spare_g32_buf_0`` 6.6, ``spare_g33_inv_0`` 217.5, ``spare_g33_mux2_0`` 224.9, ``address_q[11]`` 377.9
read_only_drive     buf    ``spare_g32_buf_0``     ``spare_g31_o21ai_0`` 242.1, ``spare_g32_a21oi_0`` 6.6
not_error           inv    ``spare_g32_inv_1``     ``rebuffer17970`` 33.7, ``spare_g31_o21ai_0`` 234.1
not_write           inv    ``spare_g31_inv_0``     ``spare_g31_o21ai_0`` 10.1, ``write_q`` 65.4
error_next          o21ai  ``spare_g31_o21ai_0``   ``spare_g31_inv_0`` 10.1, ``spare_g32_buf_0`` 242.1, ``spare_g32_inv_1`` 234.1, ``error_q`` 29.0
==================  =====  ======================  ==================================================================

The registers are those of ``u_registers``; ``_29281_`` and ``_29284_``
are the ``inv`` and ``nor2`` that ``address_q[5]`` and ``address_q[4]``
already drive, ``rebuffer15742`` the cell that already gives ``address_q[8]`` inverted,
and ``rebuffer17970`` the driver of ``error_q``'s D input in 1.3, the error
term that ``error_next`` now takes in.

``make eco-report``, on the parasitics of the ECO configuration's sign-off
run: the new nets, with their routed length and the worst slack through
them (ns)::

    net                     wire (um)   func setup    func hold  shift setup   shift hold
    eco_addr4_n                   0.8        7.283        0.880       44.026        0.880
    eco_c_not_a                  17.7        7.251        0.789       43.994        0.789
    eco_low_word_n               10.7        6.971        0.789       43.714        0.789
    eco_low_word                  4.6        6.971        0.789       43.714        0.789
    eco_high_word                18.3        7.103        0.816       43.846        0.816
    eco_word_ro                 255.7        6.971        0.725       43.714        0.725
    eco_addr10_n                245.7        7.921        0.638       44.664        0.638
    eco_read_only_n               7.9        6.971        0.561       43.714        0.561
    eco_read_only_n_far         275.1        6.971        0.561       43.714        0.561
    eco_error_before_n          252.1        6.308        0.676       43.051        0.676
    eco_write_n                   8.7        9.710        0.364       46.453        0.364
    eco_error_next               27.7        6.308        0.364       43.051        0.364
    worst through the patch: func setup at ss 6.308 ns, func hold at ff 0.364 ns

The worst slew on a net of the used spares' pins at ss is 0.666 ns on
``address_q[11]`` (7 pins, 148.2 fF), against 0.75 ns; the next are
``address_q[10]`` 0.653 ns and ``eco_word_ro`` 0.562 ns.

``make eco-layers``, the routing of the ECO's final DEF against 1.3's::

    NETS: 37 of 65975 nets with other routing (12 new, 0 gone)
    layer      nets  removed    added
    li1          27       36       48
    mcon         27       36       48
    met1         32      179      518
    met2         30       92      248
    met3         16       34       62
    met4          6        4        7
    via          25       63      205
    via2         16       23       49
    via3          6        8       14
    SPECIALNETS: 0 of 2 nets with other routing (0 new, 0 gone)

So the masks whose shapes changed are li1 (the router's contact pads only),
mcon, met1, via, met2, via2, met3, via3 and met4; via4 and met5 did not
change, nor did any power shape. The spare report gives the farthest
register from a free spare of its kind as 278.5 um (``a21oi``), where all
720 spares reached every register within 144.1 um before the change.

Before and after
================

The before column is release 1.3 as this run rebuilt it (the same final
DEF as run 20, whose figures it repeats).

=====================================  ======================  ======================
figure                                 1.3 (run 20 layout)     1.3.1 (run 23, ECO)
=====================================  ======================  ======================
setup, func, ss / tt / ff              +2.727 / 4.158 / 4.551  +2.726 / 4.158 / 4.551
setup, shift, ss / tt / ff             +2.806 / 4.394 / 5.090  +2.806 / 4.394 / 5.090
hold, func, ss / tt / ff               +0.427 / 0.214 / 0.129  +0.427 / 0.214 / 0.129
hold, shift, ss / tt / ff              +0.427 / 0.189 / 0.105  +0.427 / 0.189 / 0.105
new paths, setup at ss / hold at ff    none                    +6.308 / +0.364
``core_clk`` insertion / skew, ss      3.370 / 0.512 ns        3.371 / 0.512 ns
``core_clk`` insertion / skew, ff      1.248 / 0.169 ns        1.248 / 0.169 ns
``rx_clk0`` insertion / skew, ss       1.695 / 0.097 ns        1.695 / 0.097 ns
``rx_clk1`` insertion / skew, ss       1.276 / 0.053 ns        1.276 / 0.053 ns
``rx_clk2`` insertion / skew, ss       2.213 / 0.105 ns        2.213 / 0.105 ns
``rx_clk3`` insertion / skew, ss       1.255 / 0.058 ns        1.255 / 0.058 ns
lanes, insertion / skew at ff, worst   0.805 / 0.038 ns        0.805 / 0.038 ns
``pclk`` insertion / skew, ss          0.771 / 0.014 ns        0.771 / 0.014 ns
Gray spread / delay at ss, worst       0.075 / 0.875 ns        0.075 / 0.875 ns
Gray spread / delay at ff, worst       0.022 / 0.268 ns        0.022 / 0.268 ns
IR drop, VDD / VSS                     2.01% / 2.04%           2.01% / 2.04%
power at the workload, of it clocks    169.14 / 19.443 mW      169.14 / 19.444 mW
leakage (tt)                           0.142 mW                0.142 mW
cells after synthesis                  43,394                  43,150 (patched RTL)
placed cells, spares used / free       65,616, 0 / 720         65,616, 12 / 708
wire length                            5.0192e+06 um           5.0209e+06 um
DRC, router violations                 0, 0                    0, 0
LVS                                    clean (SRAMs as boxes)  clean (SRAMs as boxes)
antennas                               0 nets                  0 nets
=====================================  ======================  ======================

Setup at ss in func moved by 1 ps (+2.7268 to +2.7256 ns) and ``core_clk``
insertion at ss by 1 ps, from the coupling of the new wires; every other
figure is the same to the printed digit. The thinnest slack on the ECO
layout is hold at ff in shift, +0.105 ns (``scan_in[5]`` into a lane
register), as on 1.3; the thinnest in func is hold at ff, +0.129 ns. The
synthesis of the patched RTL has fewer cells than 1.3's (43,150 against
43,394) since it is a separate synthesis, the reference for ``equiv``; the
layout keeps 1.3's cells.

CI
==

``.ci/run`` on a clean clone of ``ad9721b`` (this record and the README of
the release on top of ``f386a0c``) with an empty ``HOME`` passed 10 of 10
steps in 7 minutes 1 second, the ECO's patched sources and the ECO
configuration's ``design`` and ``bench`` checks among them (``lock`` is not
applicable outside the project's locked tree).

Not run or unchecked
====================

- The release bars (``make release``): the pending overflow row of 1.3.
- met4 and via3 changed on 6 nets, since a net that gains a load is routed
  again whole.
- Mutant draws other than the sign-off's: draw 3 leaves 2 of 30 open, draw
  5 fails the bar (*Terceira-MSTB design review*, row E13).
- The bench aims a write in the copy cycle at port 0's table only.
- The free spares left near the register block are few: group 33 keeps its
  ``buf`` and ``xor2``, and the farthest register from a free ``a21oi`` is
  278.5 um.
- Carried from run 20: spare reach in a straight line (D2, D3); no metal
  fill or density check; SRAM insides not in DRC or LVS; SRAM timing
  typical only; shift models at ss and ff only.
