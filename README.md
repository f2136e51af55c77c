# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![routed layout, SRAMs by bank and column, cells coloured by unit](runs/layout.png)

The picture is the routed layout of run 11. Lane receivers and deskew sit
in the north-west by the lane pins, the demapper and write side run down
the west strip and along the south to the bank 0 SRAMs, and the read side
and repackers fill the east strip by the ports. Registers and the APB
bridge sit north under the APB pins, and the two OSD stages at the ends of
the corridor between the banks.

## Status

The design is signed off and released as 1.0. Run 11, a clean checkout of
commit `dfcb66e` rebuilt from an empty build folder with `make signoff` at
8 threads, ended `SIGNOFF PASS` with `signoff/pending` empty, and every one
of the project's own checks passed on it (`runs/r11_signoff.rst`). The
release run 13 rebuilt the same layout from commit `f359d1b` (see *Release
1.0*).

## Targets and results

Figures from run 11: `signoff run` and the project's own checks on the
rebuilt layout. Runs 12 and 13 rebuilt the same layout, and their record
checks found the same figures. Timing is at 5% OCV with extracted parasitics. Paths that
touch the SRAMs rest on their typical-only timing view and are estimates.

| target | requirement | measured | from |
|---|---|---|---|
| setup, func, all clocks | slack of 0 or more | +2.108 ns at ss, +4.088 at tt, +4.502 at ff | sign-off `slack` |
| hold, func | slack of 0 or more | +0.371 ns at ss, +0.137 at tt, +0.032 at ff | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.979 ns, hold +0.032 ns at worst | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| cells | about 36,000 | 42,918 after synthesis, 63,646 placed with taps | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 45.9% (57.7% at the end) | clock report |
| outline | 1.3:1, die area at most 4,460,000 um2 | 2403.04 x 1849.60 um, 4,444,663 um2 | sign-off `placement`, `goals` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.113 ns, data at most 0.878 ns at ss | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.408 ns, 3.318 ns at ss | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.156 ns, 1.810 ns at ss | clock report |
| static IR drop | 3% per rail | 2.03% on VDD, 2.05% on VSS, 173.1 mW | sign-off `ir`, `power` |
| DRC, LVS | clean | clean (LVS with the SRAMs as black boxes) | sign-off `drc`, `lvs` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met | sign-off `electrical` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.8%, branches 99.6%; 30 of 30, 20 of 20 (run 13, twelve bench runs) | sign-off |
| signals on met1 to met4, power on met4 and met5 | | as required | sign-off `routing`, floorplan check |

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
stage, in ns (run 11, `make gray-report`). Spread is the largest difference
in arrival between the bus's bits, against 1.0 ns, and delay is the
longest launch-to-first-stage data delay, against 6.0 ns.

| bus | spread, ss | delay, ss | spread, ff | delay, ff |
|---|---|---|---|---|
| lane 0 write pointer | 0.052 | 0.821 | 0.015 | 0.252 |
| lane 1 write pointer | 0.031 | 0.816 | 0.009 | 0.252 |
| lane 2 write pointer | 0.113 | 0.878 | 0.034 | 0.270 |
| lane 3 write pointer | 0.052 | 0.878 | 0.015 | 0.268 |
| lane 0 read pointer | 0.057 | 0.795 | 0.018 | 0.244 |
| lane 1 read pointer | 0.028 | 0.765 | 0.009 | 0.234 |
| lane 2 read pointer | 0.024 | 0.747 | 0.007 | 0.229 |
| lane 3 read pointer | 0.029 | 0.771 | 0.008 | 0.235 |

The write pointers run from `gen_lane[n].u_lane_rx.wr_gray_q` on the lane
clock to `u_deskew.gen_lane[n].u_sync_wr_gray` on `core_clk`, and the read
pointers from `u_deskew.gen_lane[n].rd_gray_q` back to
`gen_lane[n].u_lane_rx.u_sync_rd_gray`.

### Skew run

The bench's `skew` run (run 11, sign-off `bench`) drives the four lanes
with their clocks at different phases, the full down-spread and eight
symbols of lane skew, while both streams run, and prints these figures:

| figure | measured |
|---|---|
| lane clock phases, lanes 0 to 3 | 0.00, 4.45, 8.16, 6.67 ns |
| down-spread of the lane clocks | 0.5% |
| lane skew, earliest to latest lane | 8 symbols |
| lowest stream buffer level, 85 reads of `LEVEL` | 62 words |
| `ALIGN_LOSS` (an elastic buffer overflow drops alignment) | 0 |
| `OVERFLOW`, streams 0 and 1 | 0, 0 |
| `UNDERFLOW`, streams 0 and 1 | 0, 0 |

The elastic buffers' fill cannot be read at the pins, so the run shows no
figure against their 16 entries. An overflow there would drop alignment and
count in `ALIGN_LOSS`, which stayed at 0.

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
| `make signoff` | the layout to GDS and the hand-off views, `signoff run signoff/mstb.toml` on them, then the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off folder from the views and reports that exist |
| `make release` | the layout to GDS, `signoff run --release`, the own checks, then the hand-off folder |
| `make readme-picture` | draws `runs/layout.png` from the final layout |

## Hand-off set

`make handoff` writes `build/flow/handoff/`: the GDS, the LEF abstract, the
routed netlist, the Liberty timing model and the SPEF at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the SDC of the `func` and `shift` modes with
all six clocks, the Gray report and the clock report as text, and a manifest
with each file's size and SHA-256, the commit and the sign-off verdict. None
of it is committed. `doc/integration.rst` describes each file and what the
views leave out.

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
- The timing models cover the `func` mode only and hold no on-chip
  variation.
- The manifest ties the GDS to the sign-off run by its checksum. The other
  views are taken as the flow wrote them from the same final database.
- The fill of the lane elastic buffers is not measured by the bench.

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
