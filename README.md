# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![placed and routed layout](runs/layout.png)

The design is **not signed off**. The last whole sign-off run (run 3) ended
`SIGNOFF FAIL` with 26 checks passed and three failed: electrical (slews on
the scan enable tree, one capacitance, unbuffered outputs), drc (two `npc.2`
markers beside tie cells) and crossings (a shift entry that matched nothing,
since removed from the configuration). The open items stand in
`signoff/pending`.

## Targets and results

Figures from run 3 (`runs/r03_signoff.rst`): the committed flow of commit
`65eb7f5` rebuilt from a clean checkout, then `signoff run` and the project's
own checks on it. Timing is at 5% OCV with extracted parasitics. Paths that
touch the SRAMs rest on their typical-only timing view and are estimates.

| target | requirement | measured | from |
|---|---|---|---|
| setup, func, all clocks | slack of 0 or more | +1.504 ns at ss, +4.067 at tt, +4.520 at ff | sign-off `slack` |
| hold, func | slack of 0 or more | +0.110 ns at ss, +0.163 at tt, +0.082 at ff | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.738 ns, hold +0.082 ns at worst | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| cells | about 36,000 | 43,163 after synthesis, 62,618 placed with taps | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 45.9% (56.0% at the end) | clock report |
| outline | 1.3:1 | 2405.8 x 1852.3 um die | sign-off `placement` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.054 ns, data at most 0.881 ns at ss | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.465 ns, 3.450 ns at ss | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.204 ns, 1.976 ns at ss | clock report |
| static IR drop | 3% per rail | 0.03% on each rail, 168 mW | sign-off `ir`, `power` |
| DRC, LVS | clean | 2 DRC markers (`npc.2`), LVS clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.8%, branches 99.4%; 29 of 30, 19 of 20 | sign-off |
| signals on met1 to met4, power on met4 and met5 | | as required | sign-off `routing`, floorplan check |

The Gray report and the clock report read the routed design with the flow's
extracted parasitics at ss_100C_1v60 and ff_n40C_1v95. The IR figure feeds
each rail over the block's met5 pin shapes, which the hub's grid reaches.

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
| `make gds` | clock trees, repair, routing, antenna repair, fill, final views and GDS |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make own-checks` | floorplan check, Gray report, clock report, scan shift and four-state runs |
| `make signoff` | the layout to GDS, `signoff run signoff/mstb.toml` on it, then the own checks |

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
