=======================================================
Run 19: release 1.3 signed off but for the overflow aim
=======================================================

Run 19 took a clean clone of commit ``ec678dd`` into an empty build folder
and ran::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8
        make gds                      # synthesis to GDS
        signoff run signoff/mstb.toml -D layout=build/flow --out build/flow/signoff --record
        make own-checks

It ended with exit status 0 after 25 minutes 53 seconds: the flow 7
minutes (the routed repairs 32 and 10 s, each sign-off extraction about
100 s), the sign-off 18 minutes (DRC the longest check, beside the
others), the own checks the rest. ``make clock-power``, ``make correlation``, ``make
congestion``, ``make spare-reach``, ``make readme-picture`` and ``make
handoff`` followed in the same folder. The record and the picture left the
clone with two changed files (``runs/signoff.csv``, ``runs/layout.png``),
which the hand-off manifest lists, and which are committed after it.

Run 19 is run 18's layout up to the detailed route (the same ``groute.def``
and placement), with the setup repair of the routed repairs added: ten
cells resized on the core reset's recovery paths took setup at ss on the
sign-off's parasitics from +1.863 to +2.138 ns, and the second round found
nothing to repair.

The release run with the bars was not made. The overflow aim is missed
after the attempts in ``doc/floorplan.rst`` (*What carries the excess*) and
stands in ``signoff/pending``, which the bars require empty, so release 1.3
is not signed off and release 1.2 stays the release.

Verdicts
========

::

    PASS  frozen       4 of 4 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  lvs          10 of 10 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       53 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks (``build/own``)::

    PASS check-floorplan: 211 passed, 0 failed
    PASS spares: 35 passed, 0 failed
    PASS gray-report: 18 passed, 0 failed
    PASS clock-report: 32 passed, 0 failed
    PASS scan-sim: 9 passed, 0 failed
    PASS xcheck: 2 passed, 0 failed

The frozen table found the ports, pins, pin order and outline unchanged
against the footprint (``0 changes`` on each). The hand-off's LEF abstract
has the same pins and outline as release 1.2's (run 17): the ``SIZE``,
``PIN``, ``DIRECTION``, ``USE``, ``LAYER`` and ``RECT`` lines ahead of the
obstructions, taken from both files by the same ``awk`` line, have one
SHA-256 (``f237a9dd...511723``), 1,103 pins and ``SIZE 2403.04 BY 1849.6``.

Hand-off::

    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb
    handoff: 6 of them, and 2 layout files, are the sign-off run's by their sums

The folder holds 464 MB.

Before and after
================

=====================================  ======================  =====================
figure                                 1.2 (run 17)            1.3 (run 19)
=====================================  ======================  =====================
setup, func, ss / tt / ff              +2.709 / 4.144 / 4.536  +2.137 / 4.062 / 4.485
setup, shift, ss / tt / ff             +3.120 / 4.551 / 5.198  +2.791 / 4.413 / 5.124
hold, func, ss / tt / ff               +0.518 / 0.254 / 0.138  +0.510 / 0.260 / 0.138
hold, shift, ss / tt / ff              +0.518 / 0.254 / 0.138  +0.526 / 0.260 / 0.138
clock power, ``core_clk``              17.62 mW                17.36 mW
clock power, lanes 0 to 3              0.60/0.48/0.43/0.48     0.60/0.55/0.42/0.44
clock power, ``pclk``, all trees       0.12, 19.73 mW          0.11, 19.48 mW
power at the workload, leakage (tt)    169.8, 0.142 mW         168.8, 0.142 mW
``core_clk`` insertion / skew, ss      3.417 / 0.364 ns        3.466 / 0.514 ns
``core_clk`` insertion / skew, ff      1.287 / 0.125 ns        1.314 / 0.193 ns
lanes, insertion / skew at ss, worst   2.042 / 0.092 ns        1.844 / 0.088 ns
``pclk`` insertion / skew, ss          0.688 / 0.028 ns        0.666 / 0.017 ns
Gray spread / delay at ss, worst       0.132 / 0.909 ns        0.056 / 0.851 ns
Gray spread / delay at ff, worst       0.039 / 0.278 ns        0.016 / 0.261 ns
IR drop, VDD / VSS                     2.04% / 2.05%           2.03% / 2.04%
cells after synthesis                  43,394                  43,394
spare cells, placed cells              none, 66,274            720, 66,712
utilization, floorplan / end           46.0% / 58.1%           46.0% / 57.8%
overflow after the tree / repairs      4,674 / 5,395           4,314 / 4,558
DRC, router violations                 0, 0                    0, 0
=====================================  ======================  =====================

Without the spares, the same flow gave 3,997 and 4,451 tracks of overflow
(a trial on run 18's code, to the global route). The spares' leakage, 4.5
nW at tt and 5.1 uW at ss by their tied states (``make spares``), does not
show in the sign-off's 0.142 mW at tt.

Correlation
===========

===============  =================  =====================  ========
figure (ns)      flow's extraction  flow on sign-off SPEF  sign-off
===============  =================  =====================  ========
func setup, ss   +2.146             +2.138                 +2.137
func hold, ff    +0.136             +0.107                 +0.138
shift setup, ss  +2.754             +2.790                 +2.791
shift hold, ff   +0.136             +0.107                 +0.138
===============  =================  =====================  ========

Setup agrees within 9 ps. The flow on the sign-off's SPEF reads hold 31 ps
low, on an output budget whose reference register differs from the
sign-off's, as in release 1.2 (22 ps there).

Spare cells
===========

``make spares`` (excerpt)::

    kind     master                      planned    place      cts    final
    tie      sky130_fd_sc_hd__conb_1          60       60       60       60
    nand2    sky130_fd_sc_hd__nand2_2         60       60       60       60
    nor2     sky130_fd_sc_hd__nor2_2          60       60       60       60
    inv      sky130_fd_sc_hd__inv_2          120      120      120      120
    buf      sky130_fd_sc_hd__buf_2           60       60       60       60
    mux2     sky130_fd_sc_hd__mux2_2          60       60       60       60
    a21oi    sky130_fd_sc_hd__a21oi_2         60       60       60       60
    o21ai    sky130_fd_sc_hd__o21ai_2         60       60       60       60
    xor2     sky130_fd_sc_hd__xor2_2          60       60       60       60
    sdfrtp   sky130_fd_sc_hd__sdfrtp_1       120      120      120      120
    The counts are equal at place, cts, final.
    dont_touch: 540 of 540 gates and 60 of 60 tie cells are dont_touch, 120 of 120 flops are not.
    area 8182.8 um2 in 720 cells
    whole design   14788   144.5 um o21ai   u_read_side.gen_port[1].u_repacker.out_data_q[76]$_DFF_P_
    spare_g00     615.9    405.3  corridor_1   a21oi_0 buf_0 inv_0 inv_1 mux2_0 nand2_0 ...

The placement swept 56 groups to reach every register within 135 um and
placed 4 more where one group served the most registers; legalization
moved spares at most 11.6 um. The reach of a fix of 30 gates and 4 flops,
to the middle of the fourth and second nearest groups, has a median of
180 to 346 um by unit and is at most 581 um (``u_stream_ram``); for the
read side 252 and 419 um.

Overflow after the tree
=======================

``make congestion`` on the tree's database and the first route's reports::

    total overflow: 4314 tracks in 2884 gcells (1782 horizontal, 1102 vertical)
    met1     horizontal    327914    153935   46.94%      2752   63.8%
    met2     vertical      397853    273108   68.65%      1230   28.5%
    met3     horizontal    394570    168667   42.75%       291    6.7%
    met4     vertical      281366    132320   47.03%        41    1.0%
    south           1701      2952   68.4%        2922        30
    east             593       625   14.5%           4       621
    west             456       596   13.8%          26       570

    gcells  overflow kind          pins          box (um)    hpwl  net
    84           241 signal           2        1079 x 125    1204  net7004
    79           192 clock            4         633 x 299     932  clknet_0__00751_
    78           153 clock            4         628 x 114     743  clknet_0__00759_
    77           241 clock            3         562 x 136     698  clknet_0__00753_
    76           234 clock            3         531 x 149     680  clknet_0__00755_

    kind          gcells  overflow   share     bound   share
    clock           1980      3102   71.9%      2693   62.4%
    long_link          1         2    0.0%         1    0.0%

``runs/congestion.png`` is the router's report of the first route drawn
over the layout (``make picture``): the marks fill the south row under the
two bank 0 SRAMs of the lower row, the south end of the west strip, and
the middle of the east strip. The worst gcells lie at y = 172.5 um, just under the south-west SRAMs, and
carry 6 to 11 clock nets each: the first levels below the write side's
clock gates (``_00751_`` to ``_00769_``) and the upper ``core_clk`` levels,
beside the write side's long two-pin nets between repair buffers. Clock
nets run in gcells that hold 72% of the overflow, and the bound says that
without them 1,621 tracks would remain. No scan link over 500 um passes an
overflowing gcell but one, and the chain ends lie within 857 um (head) and
1,326 um (tail) of their ports. The detailed route is clean.

CI
==

``.ci/run`` on a clean clone of ``5ca5d31`` (the documents and records of
this release on top of ``ec678dd``) with an empty ``HOME`` passed 8 of 8
steps in 2 minutes 25 seconds, the spare faults of the floorplan check's
bad case among them.

Not run or unchecked
====================

- The release run with the bars (pending overflow aim).
- Gate copies that the trials showed to take 1,500 tracks off were not
  adopted; their clock power, 22.12 mW, came from a sign-off ``power`` run
  alone on that trial's layout, and its insertion was not read.
- The spares' reach is a straight line; a fix's wire may be 1.4 times
  longer (design review D3), and a fix of 30 gates reaches its spares at
  the distances above, not within 150 um (D2).
- Carried from 1.2: no metal fill or density check, SRAM insides not in
  DRC or LVS, SRAM timing typical only, shift models at ss and ff only.
