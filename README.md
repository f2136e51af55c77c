# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![placed and routed layout](runs/layout.png)

The design is **not signed off**. Its sign-off runs pass: run 10, a clean
checkout of commit `21836b0` rebuilt with `make signoff`, ended
`SIGNOFF PASS` with 30 checks passed, and every one of the project's own checks
passed on it (`runs/r10_signoff.rst`). Its layout is that of runs 7 and 9.
One target that the sign-off command does not judge is missed: global
routing after the clock tree overflows the adjusted track capacity of the
edge strips by 1,432 tracks, though no gcell lacks real tracks and detailed
routing is clean. Thirteen attempts in runs 4 and 8 moved the overflow
between the strips and the corridors without removing it. At the 46%
starting utilization and the 1.3:1 outline, the side strips have about 5 to
10% fewer adjusted vertical tracks than the buses that run along them
(`runs/r08_strip_capacity.rst`). The item stands in `signoff/pending`, and
the hand-off views are built from this layout.

## Targets and results

Figures from run 10: `signoff run` and the project's own checks on the
rebuilt layout. Timing is at 5% OCV with extracted parasitics. Paths that
touch the SRAMs rest on their typical-only timing view and are estimates.

| target | requirement | measured | from |
|---|---|---|---|
| setup, func, all clocks | slack of 0 or more | +2.103 ns at ss, +4.093 at tt, +4.516 at ff | sign-off `slack` |
| hold, func | slack of 0 or more | +0.377 ns at ss, +0.187 at tt, +0.100 at ff | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.842 ns, hold +0.099 ns at worst | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| cells | about 36,000 | 43,163 after synthesis, 63,657 placed with taps | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 45.9% (56.5% at the end) | clock report |
| outline | 1.3:1 | 2403.0 x 1849.6 um die | sign-off `placement` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.080 ns, data at most 0.874 ns at ss | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.423 ns, 3.421 ns at ss | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.069 ns, 1.804 ns at ss | clock report |
| static IR drop | 3% per rail | 2.02% on VDD, 2.03% on VSS, 168.7 mW | sign-off `ir`, `power` |
| DRC, LVS | clean | clean (LVS with the SRAMs as black boxes) | sign-off `drc`, `lvs` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met | sign-off `electrical` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.8%, branches 99.4%; 30 of 30, 20 of 20 | sign-off |
| signals on met1 to met4, power on met4 and met5 | | as required | sign-off `routing`, floorplan check |
| global route after the clock tree | no overflow | 1,432 tracks over the adjusted capacity, none over the real tracks (missed) | flow's global route stage |

The Gray report and the clock report read the routed design with the flow's
extracted parasitics at ss_100C_1v60 and ff_n40C_1v95. The IR figure feeds
each met5 strap at its west and east ends, the only places where the hub's
grid can meet it, so the drop along the straps counts as the block's.

## Using it

The test command, run by CI:

    bash .ci/run

It needs the sign-off command `signoff` and the tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD, KLayout, Verilator and the sky130A PDK under `$PDK_ROOT` with
OpenROAD's flow scripts under `$FLOW_HOME`. Everything generated goes to
`build/`.

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` with `constraints/mstb_func.sdc` |
| `make place` | floorplan, power grid, scan insertion, placement with scan stitching |
| `make gds` | clock trees, repair, routing, antenna repair, routed repairs, fill, final views and GDS |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty and SPEF at three corners, SDC per mode |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make power-sources` | writes the IR feed points of `signoff/power_sources.toml` from the final layout |
| `make own-checks` | floorplan check, Gray report, clock report, scan shift and four-state runs |
| `make signoff` | the layout to GDS and the hand-off views, `signoff run signoff/mstb.toml` on them, then the own checks |

## RTL freeze

The RTL is frozen at commit `0ec143e`. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | one Tcl script per layout stage, driven by the `Makefile` |
| `tools/` | the tool commands, the synthesis script and the tool versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their bad-input cases |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
