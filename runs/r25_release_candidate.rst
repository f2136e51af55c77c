===========================================================
Run 25: the first release candidate of 1.4 fails two checks
===========================================================

Run 25 took a clean clone of ``10114fa`` (release 1.4's trunk, spare plan
and floorplan, the pending list empty) into an empty build folder and ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. It ended after 3,316 s
with::

    SIGNOFF FAIL mstb (not signed off): 28 passed; failed: antenna, electrical; not applicable: rebuilt, levels, faults, record
    FAIL check-floorplan: 214 passed, 1 failed

The failing items::

    fail nets: 1 nets break an antenna rule: net23736 on met3 at u_stream_ram.u_sram_b0_c2/addr1[5] (ratio 2178.67, at most 400.00)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    FAIL spares: 1 of 14788 registers with fewer than two groups within 100.0 um, worst second group 102.6 um (u_read_side.restart_q\[1\]$_DFF_PP0_)

Everything else passed, among it ``clocks`` (40 of 40), ``slack`` (42 of
42), ``drc``, ``lvs``, ``ir`` and ``power``. On the project's clock report
``core_clk`` took 3.090 ns with 0.319 ns of skew at ss on the sign-off's
extraction, and 1.218 and 0.162 ns at ff.

Causes and fixes
================

``net23736`` is bank 0's read address bit 5 after the repairs, which runs to
all four SRAMs of the bank. At ``u_sram_b0_c2`` a long met3 run reaches the
pin before any higher layer, and the sign-off's rule gives it a side-area
ratio of 2,178 against 400. The router's own check read 755 against 3,313,
since it credits the net with the protection of a diode that lies
beyond the SRAM's halo. Since ``472f3f0`` every SRAM input that a net shares
with another SRAM gets a buffer of its own beside the pin, before the tree
(128 on this design), so that only a short stub reaches the SRAM. On a trial
of that flow (seed 1, eight threads) ``signoff run --only
antenna,electrical,slack,clocks`` passed ``antenna`` (1 of 1), ``electrical``
(19 of 19) and ``slack`` (42 of 42); setup at ss read +2.778 ns and hold at
ff +0.081 ns in the flow's final timing.

``core_rst_n`` had a port buffer after placement, but the repairs after the
tree moved the reset synchronizer's two flops of lane 0 ahead of it, onto
the port's own net. The tree, global route and routed repair stages now end
by giving any load of an input port that is not a buffer, inverter or delay
cell a buffer of its own (``keep_port_buffers``). On the trial it buffered
``core_rst_n`` alone.

The spare check's register lay 2.6 um beyond the plan's 100 um after the
repairs and routing, and 0.1 um beyond on the trial. The groups are placed
to cover every register within 86 um at placement. A smaller radius would
move the placement and was not tried in this release, so the miss stands in
``signoff/pending`` with its figure, and release 1.4 is made with
``--record`` and without the release bars.

Not run or unchecked
====================

The hand-off was not built from this run. The trial after the fixes ran
only the sign-off checks named above.
