=========================================
Run 7: whole sign-off, SIGNOFF PASS
=========================================

A clean checkout of commit ``3529d8a`` rebuilt the layout and the hand-off
views with ``make gds picture views`` at 8 threads in 8 minutes 7 seconds
(clock trees 89 s, global route 52 s, detailed route 37 s, routed repairs
69 s, GDS 71 s). ``signoff run signoff/mstb.toml -j 8 --record`` then ran
every check on it in 50 minutes, and ``make own-checks`` ran the project's
own checks. The commits after ``3529d8a`` change documents and run records,
and fold repeated code in the flow and the floorplan check. A clean rebuild
of ``087849f`` with ``make gds`` at 8 threads gave byte-identical
``synth.v``, ``place.def``, ``groute.def``, ``final.def`` and ``final.v``.

Sign-off
========

The last lines of the run::

    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mstb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============  ======  ==========================================================
check          result  figures
=============  ======  ==========================================================
slack          pass    42 of 42; setup +2.103 ns at ss, hold +0.099 ns (shift, ff)
electrical     pass    19 of 19
clocks         pass    40 of 40; port registers within 0.097 ns of the mean
drc, lvs       pass    0 markers; LVS clean with the SRAMs as black boxes
routing        pass    0 router violations
ir, power      pass    0.09% (1.6 mV) on each rail at 168.7 mW
coverage       pass    lines 99.8%, branches 99.4%
mutants        pass    30 of 30, 20 of 20 in control logic
=============  ======  ==========================================================

Timing with extracted parasitics and 5% OCV:

=============  ==================  =================  ==================  =================
corner         func setup (ns)     func hold (ns)     shift setup (ns)    shift hold (ns)
=============  ==================  =================  ==================  =================
ss_100C_1v60   +2.103              +0.377             +2.842              +0.500
tt_025C_1v80   +4.093              +0.187             +4.447              +0.186
ff_n40C_1v95   +4.516              +0.100             +5.136              +0.099
=============  ==================  =================  ==================  =================

Own checks
==========

All passed: the floorplan check (86 of 86), the Gray report (18 of 18), the
clock report (32 of 32), the scan shift through all nine chains and the
four-state run.

====================  =========  ==============  =========  ==============  =========
clock                 registers  insertion, ss   skew, ss   insertion, ff   skew, ff
====================  =========  ==============  =========  ==============  =========
``core_clk``          12,126     3.421 ns        0.423 ns   1.293 ns        0.165 ns
``rx_clk0`` to 3      643 each   1.514 to 1.804  at most    0.558 to 0.683  at most
                                                 0.069                      0.039
``pclk``              82         0.608           0.015      0.240           0.008
====================  =========  ==============  =========  ==============  =========

The Gray buses spread by at most 0.080 ns at ss and 0.022 ns at ff, with
the longest data path 0.874 ns at ss, and the local skew within each
pointer's launch or capture group is at most 0.001 ns. Utilization is 45.9%
at the floorplan and 56.5% at the end.

Layout
======

43,163 cells after synthesis, 63,657 placed with taps, fill aside. Die
2403.0 x 1849.6 um. The tree builder copied clock gates as run 5 asked, and
its own latency for ``core_clk`` was 2.814 to 3.035 ns, where run 6's
single gates gave 3.573 to 3.757 ns. Placed worst slack at ss with ideal
clocks: ``core_clk`` +0.412 ns, ``pclk`` +6.642, ``rx_clk0`` to 3 +6.579
to +7.116.

The routed repair stage found 970 slew, capacitance and fanout violations
on its own extraction with the test ports' case analysis lifted, and left
none after two rounds (591 new or resized cells, 1,108 nets routed again),
with hold at +0.115 ns.

Global route after the tree overflowed by 1,432 tracks against the
adjusted capacity, 1,347 after its repairs, all in the strips and none
over the real tracks. The target of no overflow is not met (run 4).
