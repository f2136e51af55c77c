============================================================
Run 18: first 1.3 build, setup at ss below the release's aim
============================================================

Run 18 took a clean clone of commit ``9573e63`` into an empty build folder
and ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. It was the
first whole build with the spare cells, the gates sized to drive 2 before
the tree and the chains ended by their ports. It gave::

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record

and every own check passed (floorplan 211, spares 35, Gray 18, clock 32,
scan shift 9, four-state 2). Its worst setup in ``func`` at ss was +1.860
ns, against the +2.0 ns that the release aims at, so the run decided a
change to the routed repairs, and run 19 replaced it as the record.

While the sign-off ran, a report target started from the working checkout
with the build folder given by its full path rebuilt synthesis, placement
and the tree in the same folder, since the stages' stamps name their inputs
by path. The rebuilt ``synth.v``, ``place.def``, ``place.v``,
``groute.def`` and ``final.def`` have the SHA-256 sums of the first ones
(and of a trial at 6 and 7 threads), so the sign-off read the same files,
but the run is not kept as a record.

Setup
=====

The worst path at ss was a recovery check, not a data path::

    Startpoint: u_rst_sync_core.sync_q$_DFF_PN0_
    Endpoint: u_read_side.gen_port[1].u_repacker.f_owner_q[3]$_DFFE_PP0P_
              (recovery check against rising-edge clock core_clk)
    ... 36 repair buffers (load_slew*, rebuffer*) ...
       13.2358   data arrival time
                                        1.8596   slack (MET)

The core reset runs from its synchronizer in the north to the reset pins
of the core registers through chains of repair buffers along the strips.
On the global routes the repairs had left it at +2.447 ns. After routing
the flow read +1.863 ns on the sign-off's parasitics before its routed
repairs, which repaired only slews, loads and hold. ``core_clk`` data paths came to +1.977 ns.

Fix: the routed repairs also repair setup to 2.1 ns of margin
(``eco_setup_margin``), on the sign-off's parasitics, and a round repairs
while setup is below that margin (commit ``ec678dd``).

Other figures
=============

=================================  ======================  ================
figure                             run 18                  1.2 (run 17)
=================================  ======================  ================
setup at ss, func / shift          +1.860 / +2.788 ns      +2.709 / +3.120
hold at ff, func / shift           +0.138 / +0.138 ns      +0.138 / +0.138
``core_clk`` insertion / skew, ss  3.466 / 0.514 ns        3.417 / 0.364
clock power, all trees             19.48 mW                19.73
power at the workload              168.8 mW                169.8
overflow after tree / repairs      4,314 / 4,558           4,674 / 5,395
utilization, floorplan / end       46.0% / 57.8%           46.0% / 58.1%
=================================  ======================  ================

Not run: the hand-off of this run was built but not kept, and no
correlation beyond the flow's own timing on the sign-off parasitics
(``make correlation``: func setup +1.860, hold +0.107 ns).
