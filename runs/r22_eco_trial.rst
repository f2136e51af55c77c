====================================================
Run 22: the revised gate list holds every limit
====================================================

Run 22 took the gate list of commit ``36718eb`` (12 gates, every gate that
reads address bits 2 to 10 in group 33) on run 20's routed database. The
patch stage took 21 s: it chose 12 spares in groups 31 to 33, routed 25
nets again with no router or antenna violation, and found no slew, load or
fanout violation on the flow's extraction::

    eco: addr8_n from rebuffer15742, slew 0.333 ns at 45.5 fF, 7.3 ns a pF
    eco: word_select on spare_g33_mux2_0
    eco: read_only on spare_g32_a21oi_0
    eco: error_next on spare_g31_o21ai_0
    eco: 25 nets routed again, 0 routing violations left
    eco: 0 nets over the antenna limit
    eco: 0 slew, capacitance and fanout violations

Then the same partial sign-off as run 21, 18 minutes 26 seconds::

    PASS  electrical   19 of 19 items passed, 125 s
    PASS  slack        42 of 42 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  frozen       8 of 8 items passed, 222 s
    PASS  rtl          6 of 6 items passed, 296 s
    PASS  lvs          10 of 10 items passed, 611 s
    PASS  drc          3 of 3 items passed, 1099 s
    ERROR goals        7 of 9 items passed, 0 s
    SIGNOFF FAIL mstb_ro_error (not signed off): 23 passed; failed: goals; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

The two goals that failed are the bench's throughput figures, which this
run did not measure since the bench was left out. A separate run of
``--only lock,design,bench,gatesim`` on the patched sources and the ECO
netlist passed (bench 20 of 20, gatesim 24 of 24).

``frozen`` kept ports, pins, pin order, outline, base layers, clock trees,
met5 and via4 with 0 changes, and gave::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

The 37 nets are the patch's 25 (12 new, 13 that gained or lost pins) and
12 neighbours that the router moved. The ECO configuration's goal is now at
most 50. ``make eco-report`` on this run's parasitics gave setup at ss of
at least +6.308 ns and hold at ff of at least +0.364 ns through the new
nets, and the worst slew on a net of the used spares 0.666 ns
(``address_q[11]``, 148 fF) against 0.75 ns. Release run 23 repeats these
figures from a clean checkout.
