=======================================
Run 2: first whole sign-off, routed
=======================================

The flow took the design of commit ``0ec143e`` (read side restructured,
write side pipelined) through clock tree, repair at both corners, global and
detailed route, antenna repair, fill and GDS. ``signoff run
signoff/mstb.toml`` then ran every check on that layout, copied aside as
``build/snap1``. The flow scripts were still being changed at the time, so
this run is a record of the design's state, not a result that the committed
flow rebuilds; the run after it is.

Verdict: ``SIGNOFF FAIL``, 25 checks passed; failed: structure, drc, slack,
electrical, record.

=============  ======  ============================================================
check          result  what it said
=============  ======  ============================================================
bench          pass    18 of 18; both throughput figures 16
coverage       pass    lines 99.8%, branches 99.4%
mutants        pass    29 of 30, 19 of 20 in control logic
gatesim        pass    20 of 20
equiv, rtl     pass    scan_en held at 0
crossings      pass    12 of 12
routing, lvs   pass    0 router violations; LVS clean, SRAMs as black boxes
ir             pass    0.04% on each rail, fed over the met5 pin shapes
power          pass    166.5 mW, of which 100.6 mW are the SRAMs' stated 8 mW
structure      fail    8 unread inputs: ``apb_addr[1:0]``, ``apb_wdata[31:26]``
drc            fail    1 marker, ``npc.2`` at (2295.02, 1684.91)
electrical     fail    14 pins over the 0.75 ns slew limit (worst 1.688 ns, a mux
                       select); 28 input ports meet logic with no buffer
slack          fail    func passes at every corner; shift fails recovery (-3.59 ns)
                       and setup (-2.31 ns) from ``core_rst_n`` through the reset
                       bypass, and hold (-0.110 ns) from ``scan_in[0]``
record         error   no ``runs/signoff.csv`` row yet
=============  ======  ============================================================

Timing in func, extracted parasitics, 5% OCV:

=============  ===========  ==========
corner         setup (ns)   hold (ns)
=============  ===========  ==========
ss_100C_1v60   +1.649       +0.292
tt_025C_1v80   +4.135       +0.124
ff_n40C_1v95   +4.534       +0.074
=============  ===========  ==========

Die 2405.8 x 1852.3 um, core 2385.6 x 1830.6 um. 43,163 cells after
synthesis, 62,020 placed with taps, fill aside. The core clock tree in this
run spread 2.6 ns by the flow's own report, which the clock tree work after
it took down.

Causes and fixes:

- The shift recovery and setup misses come from the shift SDC bounding each
  raw reset at 6.0 ns, which in shift drives every register of its domain
  through the synchronizer bypass. The tester holds the resets inactive while
  it shifts, so the shift SDC now sets them to 1 by case analysis.
- The unread inputs are the byte-address bits under word registers and the
  write data bits above the highest field. They are listed under
  ``[[allow]]`` with that reason.
- The ``npc.2`` marker is a tie cell beside another cell, as the closing notes
  describe; the flow pads tie cells before each legalization.
- The slew misses and unbuffered input ports go back to the flow's repair
  (input buffers on every port, and design repair after the tree).
- The ``scan_in[0]`` hold miss needs a delay on the chain input, which the
  flow's hold repair in func does not see.
