=============================================================
Run 21: the first gate list of release 1.3.1 breaks the slews
=============================================================

Run 21 was the first layout of the release 1.3.1 ECO (commit ``1f59bfe``).
It started from run 20's routed database (final DEF SHA-256
``77877572...71dcf174``), took the sign-off command's parasitics of it
(``extract_final``, 110 s), and applied the first gate list: 11 gates
(three ``mux2``, two ``a21oi``, four ``inv``, a ``nor2`` and an ``o21ai``)
on the spares nearest to the mean of their drivers and loads, with a
refinement pass. The patch stage took 10 s, routed 24 nets again with no
router or antenna violation, and the final stage and GDS another 52 s.
Then, on the ECO's configuration::

    signoff run signoff/mstb_ro_error.toml --out build/eco/so_trial \
        --only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

The bench was left out, since its patch was not written yet. Every check
that finished passed (``frozen`` 8 of 8, ``equiv`` and ``rtl`` 6 of 6,
``slack`` 42 of 42, ``lvs`` 10 of 10) but one::

    FAIL  electrical   15 of 19 items passed, 127 s
        fail slew/func/ss_100C_1v60: 14 pins over; worst spare_g32_mux2_0/S 1.316 ns (at most 0.75), _30892_/B1 1.315 ns (at most 0.75)
        fail slew/func/tt_025C_1v80: 6 pins over; worst spare_g32_mux2_0/S 0.769 ns (at most 0.75), _30892_/B1 0.768 ns (at most 0.75)

The run was stopped in DRC once the cause was found.

Cause
=====

The 14 pins lay on five nets, each a long wire on a weak driver:

==========================  =================  ========  ===============
net                         driver             wire      slew at ss
==========================  =================  ========  ===============
``address_q[8]``            ``sdfxtp_1``       +355 um   1.316 ns
``eco_global_ro``           ``a21oi_2``        288 um    1.174 ns
``eco_error_next``          ``o21ai_2``        269 um    1.021 ns
``eco_c_not_a``             ``nor2_2``         281 um    0.925 ns
``eco_stream_ro``           ``mux2_2``         529 um    0.855 ns
==========================  =================  ========  ===============

The decode's inputs sit in one cluster (address bits at x = 1,380 to 1,480
um, y = 1,820 um), its output 450 um away (``error_q`` at x = 927 um), and
only group 33 lies within 100 um of the cluster. With one ``mux2`` a group,
the list's three ``mux2`` took groups 32 to 34, and the choice by mean
position spread the gates along the way. The floorplan document's reach of
150 um holds for a spare driving its own wire; it says nothing of a
register that already drives its logic and gains a leg.

Fix
===

The ECO stage now extracts its layout, counts slew, load and fanout
violations as the routed repairs do, and fails on any before it saves. A
second list that split the address-reading gates over groups 32 to 34
failed that check on address bits 2 to 5 (0.78 to 0.95 ns, 230 um more
wire on drive 2). The list that followed (run 22) keeps every gate that
reads address bits 2 to 10 in group 33, takes bits 5 and 8 from the
``inv_2`` and ``nor2_4`` that their registers already drive, drives every
net over 150 um from a ``mux2``, ``inv`` or ``buf``, and gives each gate
the cells it must sit near.
