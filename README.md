# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![routed layout, SRAMs by bank and column, cells coloured by unit, the ECO's cells in black](runs/layout.png)

The picture is the routed layout of release 1.1 (run 14): the 1.0 layout of
run 11 with the `EB_PEAK` ECO, whose 449 new cells are drawn as black dots.
Lane receivers and deskew sit in the north-west by the lane pins, the
demapper and write side run down the west strip and along the south to the
bank 0 SRAMs, and the read side and repackers fill the east strip by the
ports. Registers and the APB bridge sit north under the APB pins, and the two
OSD stages at the ends of the corridor between the banks. The ECO's cells lie
mostly in the north strip, between the deskew and the register block.

## Status

Release 1.1 adds one register, `EB_PEAK`, which records each lane's largest
elastic buffer fill. It was made as a functional ECO on the routed database of
release 1.0, which stays signed off and rebuilds exactly from the same
sources. The release run 15, on a clean clone of commit `ec48323`, signed off
both: `SIGNOFF PASS mstb` for 1.0 and `SIGNOFF PASS mstb_eb_peak` for the ECO
layout, each with the release bars, and every one of the project's own checks
passed on both (see *Release 1.1*).

## Targets and results

Figures from run 15, the release run of 1.1, on the ECO layout: `signoff
run signoff/mstb_eb_peak.toml --release` and the project's own checks. Run
14 built the same layout and gave the same figures. Release 1.0's figures
(run 11) stand beside them. Timing is at 5%
OCV with extracted parasitics. Paths that touch the SRAMs rest on their
typical-only timing view and are estimates.

| target | requirement | measured (1.1, run 15) | 1.0 (run 11) | from |
|---|---|---|---|---|
| setup, func, all clocks | slack of 0 or more | +1.446 ns at ss, +4.092 at tt, +4.504 at ff | +2.108, +4.088, +4.502 | sign-off `slack` |
| hold, func | slack of 0 or more | +0.371 ns at ss, +0.137 at tt, +0.032 at ff | the same | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.978 ns, hold +0.032 ns at worst | +2.979, +0.032 | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | 16 | bench `workload` |
| cells | about 36,000 | 43,394 after synthesis, 64,007 placed with taps | 42,918, 63,646 | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 45.9% (57.9% at the end) | 45.9% (57.7%) | clock report |
| outline | 1.3:1, die area at most 4,460,000 um2 | 2403.04 x 1849.60 um, 4,444,663 um2 | the same | sign-off `placement`, `goals` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.113 ns, data at most 0.878 ns at ss | the same | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.426 ns, 3.336 ns at ss | 0.408, 3.318 | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.156 ns, 1.812 ns at ss | 0.156, 1.810 | clock report |
| static IR drop | 3% per rail | 2.04% on VDD, 2.05% on VSS, 173.5 mW | 2.03%, 2.05%, 173.1 mW | sign-off `ir`, `power` |
| DRC, LVS | clean | clean (LVS with the SRAMs as black boxes) | clean | sign-off `drc`, `lvs` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met, clock slew at most 135 ps at tt | all met | sign-off `electrical`, `clocks` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.8%, branches 99.6%; 30 of 30, 20 of 20 | 99.8%, 99.6%; 30 of 30, 20 of 20 | sign-off |
| ECO size | 1.0 cells kept in place | 449 cells added, 89 removed, 0 moved, 1,122 nets routed again | | sign-off `frozen`, `goals` |
| signals on met1 to met4, power on met4 and met5 | | as required | as required | sign-off `routing`, floorplan check |

The Gray report and the clock report read the routed design with the flow's
extracted parasitics at ss_100C_1v60 and ff_n40C_1v95. The IR figure feeds
each met5 strap at its west and east ends, the only places where the hub's
grid can meet it, so the drop along the straps counts as the block's. The
thinnest margin is hold at ff, on one scan connection between registers on
clock branches 0.26 ns apart (`runs/r11_signoff.rst`).

The global router's overflow after the clock tree is a floorplan figure,
not a target: 971 tracks over its adjusted capacity in run 11, all on gcell
edges with free real tracks, and the detailed route is clean. It is the
side strips' routing margin (`doc/floorplan.rst`, *Routing margin*).

### Gray report

Every Gray pointer bus from its launch registers to its first synchronizer
stage, in ns (run 14 on the ECO layout, `make gray-report`). Spread is the
largest difference in arrival between the bus's bits, against 1.0 ns, and
delay is the longest launch-to-first-stage data delay, against 6.0 ns. Lane
0's two buses, whose wires the ECO's routing passes, moved by up to 0.026 ns
since run 11, and the others by at most 1 ps.

| bus | spread, ss | delay, ss | spread, ff | delay, ff |
|---|---|---|---|---|
| lane 0 write pointer | 0.053 | 0.825 | 0.015 | 0.253 |
| lane 1 write pointer | 0.031 | 0.816 | 0.009 | 0.252 |
| lane 2 write pointer | 0.113 | 0.878 | 0.034 | 0.270 |
| lane 3 write pointer | 0.052 | 0.878 | 0.015 | 0.268 |
| lane 0 read pointer | 0.080 | 0.821 | 0.024 | 0.251 |
| lane 1 read pointer | 0.028 | 0.765 | 0.009 | 0.234 |
| lane 2 read pointer | 0.024 | 0.747 | 0.007 | 0.229 |
| lane 3 read pointer | 0.029 | 0.771 | 0.008 | 0.235 |

The write pointers run from `gen_lane[n].u_lane_rx.wr_gray_q` on the lane
clock to `u_deskew.gen_lane[n].u_sync_wr_gray` on `core_clk`, and the read
pointers from `u_deskew.gen_lane[n].rd_gray_q` back to
`gen_lane[n].u_lane_rx.u_sync_rd_gray`.

### Skew run

The bench's `skew` run (run 14, sign-off `bench`) drives the four lanes
with their clocks at different phases, the full down-spread and eight
symbols of lane skew, while both streams run, and prints these figures:

| figure | measured |
|---|---|
| lane clock phases, lanes 0 to 3 | 0.00, 4.45, 8.16, 6.67 ns |
| down-spread of the lane clocks | 0.5% |
| lane skew, earliest to latest lane | 8 symbols |
| `EB_PEAK`, largest elastic buffer fill, lanes 0 to 3 | 4, 4, 2, 3 words of 16 (bound 14) |
| lowest stream buffer level, 85 reads of `LEVEL` | 62 words |
| `ALIGN_LOSS` (an elastic buffer overflow drops alignment) | 0 |
| `OVERFLOW`, streams 0 and 1 | 0, 0 |
| `UNDERFLOW`, streams 0 and 1 | 0, 0 |

`EB_PEAK` is the core's view of each buffer: the lane side can hold up to 5
words more than it shows, so the run's largest figure, 4, leaves the
buffers far from their 16 entries. The run fails if a lane reads more than
the depth bound of 14 words or reads 0 after carrying traffic.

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
| `make gds` | clock trees, repair, routing, antenna repair, routed repairs, fill, final views and GDS of release 1.0 |
| `make eco` | release 1.1: applies `eco/eb_peak.patch` to a copy of the sources, synthesizes it and builds the change into the routed 1.0 database, in `build/eco` |
| `make views` | hand-off views of a layout folder (`VIEW_LAYOUT`, `build/flow` by default): GDS, netlist, LEF, Liberty and SPEF at three corners, shift Liberty at ss and ff, SDC per mode |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make power-sources` | writes the IR feed points of `signoff/power_sources.toml` from the final layout |
| `make own-checks`, `make eco-own-checks` | floorplan check, Gray report, clock report, scan shift and four-state runs, on 1.0 or on the ECO |
| `make signoff` | 1.0 to GDS, `signoff run signoff/mstb.toml`, the own checks, then the ECO, `signoff run signoff/mstb_eb_peak.toml` and the own checks on it (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off folder of the ECO layout, from its views and reports |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make readme-picture` | draws `runs/layout.png` from the ECO layout, its new cells marked |

## Hand-off set

`make handoff` writes `build/eco/handoff/` from the ECO layout of release
1.1: the GDS, the LEF abstract, the routed netlist, the Liberty timing model
and the SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the `shift`
mode's timing model at ss and ff, the SDC of the `func` and `shift` modes
with all six clocks, the Gray report and the clock report as text, and a
manifest with each file's size and SHA-256, the commit, and the sign-off
configuration (`mstb_eb_peak`) and its verdict. None of it is committed.
`doc/integration.rst` describes each file and what the views leave out.

## Release 1.1

Release 1.1 is commit `ec48323`. Run 15, `make release NUM_CORES=8` on a
clean clone of it with an empty build folder, took 55 minutes 19 seconds.
It rebuilt 1.0 to the same final DEF as runs 11 to 13 (SHA-256
`7c43654e...a37bf6a`), applied the ECO, ran both configurations with the
release bars, the own checks on both layouts, and the hand-off
(`runs/r15_release.rst`):

    SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mstb_eb_peak: 31 passed; not applicable: rebuilt, levels, faults
    handoff: 15 files and mstb_manifest.txt in build/eco/handoff, SIGNOFF PASS of mstb_eb_peak

The ECO added 449 cells and removed 89, moved or resized no 1.0 cell, and
routed 1,122 nets again. Its thinnest slack is setup +1.446 ns at ss on its
own fill path, and hold +0.032 ns at ff in both modes on 1.0 paths that it
left alone. The hand-off holds 15 files and the manifest, 524 MB. The
commits after it change only this README, the run records and the notes.

What was not run or checked, beyond 1.0's list below:

- The ECO finds changed register inputs by random-value simulation of both
  netlists; the sign-off `equiv` check proved the result.
- The rule that a clear in the cycle of a new peak keeps that cycle's fill
  is checked by an RTL assertion, not at the pins, and an `EB_PEAK` clear in
  flight during `presetn` is not tested (`doc/design_review.rst`, P4, P14).
- The `shift` timing models cover ss and ff, not tt.

## Release 1.0

Release 1.0 is commit `f359d1b`. Run 13, `make release NUM_CORES=8` on a
clean clone of it with an empty build folder, rebuilt the layout to GDS,
ran `signoff run signoff/mstb.toml --release` to
`SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
passed every own check and built the hand-off folder: 14 files, 536 MB,
with a manifest that ties them to the commit and the verdict
(`runs/r13_release.rst`). The commits after it change only this README and
the run records.

What was not run or checked:

- DRC and LVS took the kit's SRAM as a black box, and DRC ran without the
  density rules, since the layout has no metal fill. The hub adds fill and
  checks density on the merged layout.
- The SRAM has only a typical timing view, which stands in at ss and ff, so
  every figure through it is an estimate.
- The timing models covered the `func` mode only (release 1.1 adds the
  `shift` models) and hold no on-chip variation.
- The manifest ties the GDS to the sign-off run by its checksum. The other
  views are taken as the flow wrote them from the same final database.
- The fill of the lane elastic buffers was not measured by the bench
  (release 1.1 adds `EB_PEAK` for it).

## RTL changes after the freeze

The RTL was frozen at commit `0ec143e`. Two changes followed, each for a
weakness in the design review's table (`doc/design_review.rst`):

- W1 (`c290e72`): lines under the 640-byte minimum could overflow a
  stream's write staging silently. The packer now drops such a word as at
  a full region, counts it in `OVERFLOW` and breaks the stream until its
  next LS.
- W3 (`96b9058`): with such lines, a port group could hold three control
  slots of one stream, and the slot filler sent data past the third. It now
  stops the stream's data there until the next cycle.

Test `short_lines` covers both. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

After release 1.0 the sources are locked. Release 1.1's change, the
`EB_PEAK` register with its model, bench and an assertion, is the patch
`eco/eb_peak.patch`, which `make eco-src` applies to a copy under
`build/eco/src`. Its review is in `doc/design_review.rst` (P1 to P15).

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | one Tcl script per layout stage, driven by the `Makefile` |
| `eco/` | release 1.1: the patch, the ECO's scripts and make include, and the patched design's description |
| `tools/` | the tool commands, the synthesis script and the tool versions |
| `signoff/` | the sign-off configurations of 1.0 and of the ECO, their shared settings, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their bad-input cases |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
