=====================================================
Run 14: the release 1.1 ECO on the 1.0 routed layout
=====================================================

Release 1.1 adds ``EB_PEAK`` as a functional ECO on the routed database of
release 1.0. The 1.0 sources stay locked, and ``make gds`` rebuilt the 1.0
layout first: its ``build/flow/final.def`` has the SHA-256 of runs 11 to 13,
``7c43654e6e3983fd847fa64dd2d2e6ea6b139dd1ad9c1c6a7d6e7862ca37bf6a``.
``make eco NUM_CORES=8`` then applied ``eco/eb_peak.patch`` to a copy of the
sources and built the ECO layout in ``build/eco`` in about 9 minutes:

========================  ======  ==============================================
stage                     time    what it did
========================  ======  ==============================================
``eco_synth``             11 s    synthesis of the patched RTL, 43,394 cells
``eco_cones``             9 s     20 new registers, 21 changed register inputs
                                  (``rdata_q`` bits 0-4, 8-12, 16-20, 24-28 and
                                  ``error_q``), 287 gates to copy
``eco_patch``             7 s     307 cells and 3 clock leaf buffers placed with
                                  every 1.0 cell locked, 89 dead gates removed,
                                  20 flops stitched into chain 1, 476 nets
                                  routed again, 0 violations
``eco_extract_patch``     164 s   the sign-off command's parasitics
``eco_repair``            21 s    136 buffers, 40 ECO cells resized or moved
``eco_extract_repair``    180 s   parasitics again (about)
``eco_fill``              20 s    nothing left to repair
``eco_final``             14 s    final database, DEF and netlist
``eco_gds``               52 s    GDS
========================  ======  ==============================================

Then ``signoff run signoff/mstb_eb_peak.toml --out build/eco/signoff
--record`` (27 minutes, DRC 22 of them) and ``make eco-own-checks``, on
commit ``bcc9d8c`` with the configuration of ``306ed12``::

    PASS  frozen       7 of 7 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  clocks       40 of 40 items passed, 459 s
    PASS  drc          3 of 3 items passed, 1333 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mstb_eb_peak: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: cells_added=449 cells_removed=89 cells_resized=0 cells_moved=0 nets_rerouted=1122

    PASS check-floorplan: 170 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

What the trials found
=====================

The first patch stopped copying the new logic wherever a net of the 1.0
netlist gave the same values on 8,192 random patterns. Signoff had not run
yet when the four-state run read ``ID`` as ``0x4D535453``: bits 0 and 4 of
the read data had been joined to a 1.0 net that differed from the new one
only when the address selects word 5, which random addresses hit too rarely.
The copy now stops only at register outputs, ports and constants (224 to 287
gates), and the sign-off ``equiv`` check proves the result against the
synthesized patched RTL.

The new flops first hung on the nearest 1.0 clock leaf, whose ``clkbuf_4``
then drove them over 134 um: 279 ps of clock slew at tt against 150 (30
pins). One copy of that buffer for all 20 still gave 269 ps. Three copies,
seven flops each, on the input net of the nearest 1.0 leaf buffer, give at
most 134.7 ps, and ``core_clk`` insertion and skew moved by 18 ps.

Placed at the plain mean of their neighbours, the subtractors of the fill
spread evenly between the deskew and the register block, every small gate
driving a long wire, and the fill path missed setup by 4.4 to 6.3 ns before
repair and kept only +0.231 ns after it. Each 1.0 neighbour now counts three
times, and the repairs work to 1.0 ns of setup slack on the ECO's paths.

The repairs are timed on the sign-off command's own parasitics of the layout
before them. With every 1.0 cell and every net that does not reach an ECO
cell held, hold repair leaves the 1.0 paths as signed off (+0.030 ns at ff
on a port output, above 0 and below the 0.05 ns repair margin), where the
first trial without the hold had added 712 buffers to 1.0 port paths.

The floorplan check, run on a routed layout for the first time, failed the
1.0 layout and the ECO alike on two placement-stage rules (design review
W5). It now has a routed stage.

Before and after
================

Sign-off figures, except the clock and Gray rows, which come from the own
reports on the flow's extraction.

=========================================  ===========================  ===========================
figure                                     run 11 (1.0)                 run 14 (ECO)
=========================================  ===========================  ===========================
setup, func, ss / tt / ff (ns)             +2.108 / +4.088 / +4.502     +1.446 / +4.092 / +4.504
hold, func, ss / tt / ff (ns)              +0.371 / +0.137 / +0.032     +0.371 / +0.137 / +0.032
setup, shift, ss / tt / ff (ns)            +2.979 / +4.491 / +5.167     +2.978 / +4.491 / +5.167
hold, shift, ss / tt / ff (ns)             +0.445 / +0.137 / +0.032     +0.451 / +0.137 / +0.032
``core_clk`` insertion / skew, ss (ns)     3.318 / 0.408                3.336 / 0.426
``core_clk`` insertion / skew, ff (ns)     1.239 / 0.165                1.239 / 0.165
lane clocks, worst, ss (ns)                1.810 / 0.156                1.812 / 0.156
``pclk``, ss (ns)                          0.776 / 0.029                0.775 / 0.028
Gray spread / delay, worst, ss (ns)        0.113 / 0.878                0.113 / 0.878
Gray spread / delay, worst, ff (ns)        0.034 / 0.270                0.034 / 0.270
IR drop VDD / VSS                          2.034% / 2.052%              2.038% / 2.052%
power at tt, workload                      173.1 mW                     173.5 mW
cells, synthesis / placed                  42,918 / 63,646              43,394 / 64,007
utilization at the end                     57.7%                        57.9%
DRC, LVS                                   0, clean                     0, clean
=========================================  ===========================  ===========================

The worst setup path is now the ECO's: lane 3's read pointer in the deskew to
``u_registers.gen_peak[3].peak_q[0]`` in the north strip, +1.446 ns. The
worst 1.0 path, a reset recovery, reads +2.074 ns (run 11: +2.108), since
the new flops' reset joins the core reset's tree.

The skew run's new figures: ``EB_PEAK`` read 4, 4, 2 and 3 words on lanes 0
to 3, against the bound of 14 and the 16 entries. The mutants read 30 of 30
and 19 of 20. The survivor, ``'!loss' stuck at 1`` in the deskew's
alignment, is 1.0 logic that this draw reached for the first time.

What was not run
================

This run was made in the working checkout, not a clean clone, and the ECO
stages ran one after another at 8 threads beside the sign-off's own. The
release run (run 15) repeats everything from a clean clone. The hand-off
views were not built here.
