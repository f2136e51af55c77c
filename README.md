# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![routed layout, SRAMs by bank and column, cells coloured by unit, spare cells in magenta, the spares used by release 1.3.1 in black](runs/layout.png)

The picture is the routed layout of release 1.3.1 (run 23). Lane receivers
and deskew sit in the north-west by the lane pins, the demapper and write
side run down the west strip and along the south to the bank 0 SRAMs, and
the read side and repackers fill the east strip by the ports. Registers and
the APB bridge sit north under the APB pins, and the two OSD stages at the
ends of the corridor between the banks. The magenta dots are the 60 groups
of spare cells, and the black ones, north of the banks, the twelve spares
that release 1.3.1 wired into the register block.

## Status

Release 1.3.1 makes a write to a read-only register address answer with
`apb_slverr`, where 1.3 ignored it without error. It is the block's first
metal-only change: a script on release 1.3's routed database wires twelve
of its spare cells into the register block and routes only the changed
nets, so every cell stays in place with its size and only wires and vias
change, met5 and via4 not at all. Run 23, on a clean clone of commit
`f386a0c`, rebuilt 1.3's layout to the same SHA-256, applied the ECO
and gave `SIGNOFF PASS mstb` and `SIGNOFF PASS mstb_ro_error`, and every
one of the project's own checks passed on the ECO layout. **Release 1.3.1
is released with release 1.3's one miss**: the global route overflow after
the clock tree, 3,062 tracks against the aim of 971, is a figure of the
base layout, which the ECO keeps. It stands in `signoff/pending`, so the
run was made with `--record` and without the release bars, which need an
empty pending list. Release 1.2 stays the last release signed off with the
bars.

Release 1.3 put 60 groups of spare cells into the base layers, ended the
core scan chains by their ports and split the wide clock gates before the
tree, on the footprint of releases 1.0 to 1.2 (see *Release 1.3*). Its
overflow aim of 971 tracks was release 1.0's flow on one placement: the
same flow and code give 4,506 tracks on another placer seed. Most of what
remains lies in the east strip, where the read side's data fills the strip
on this placement. The `core_clk` tree's insertion at ss moves by up to
1.5 ns between placements around its 3.5 ns limit, and of four placer seeds
only seed 2 met it, with 130 ps to spare, so release 1.3 is placed on seed
2.

Main builds 1.3.1, and with it 1.3, whose sources it keeps. Releases 1.2,
1.1 and 1.0 stay buildable from their release commits (see *Releases*).

## Targets and results

Figures from run 23, `make signoff` with `signoff run` on both
configurations and the project's own checks on the ECO layout, on a clean
clone, with release 1.3's figures (run 20) beside them. Timing is at 5% OCV
with extracted parasitics. Paths that touch the SRAMs rest on their
typical-only timing view and are estimates.

| target | requirement | measured (1.3.1, run 23) | 1.3 (run 20) | from |
|---|---|---|---|---|
| setup, func, all clocks | slack of 0 or more; release aim +2.0 ns at ss | +2.726 ns at ss, +4.158 at tt, +4.551 at ff | +2.727, +4.158, +4.551 | sign-off `slack` |
| hold, func | slack of 0 or more; release aim +0.060 ns at ff | +0.427 ns at ss, +0.214 at tt, +0.129 at ff | +0.427, +0.214, +0.129 | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.806 ns, hold +0.105 ns at worst | +2.806, +0.105 | sign-off `slack` |
| the ECO's new paths | slack of 0 or more | setup +6.308 ns at ss, hold +0.364 ns at ff | none | `make eco-report` |
| lane symbols per lane clock | 16 | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | 16 | bench `workload` |
| cells | about 36,000 | 43,150 in the patched RTL's synthesis; 65,616 placed, none added, removed, moved or resized | 43,394, 65,616 | sign-off `size`, `placement`, `frozen` |
| a metal-only change | no cell changed; met5 and via4 kept | 0 cells changed, 37 nets rerouted (goal at most 50), met5 and via4 unchanged | none | sign-off `frozen`, `goals` |
| utilization at the floorplan | 46% | 46.0% (57.6% at the end) | 46.0% (57.6%) | clock report |
| outline | 1.3:1, die area at most 4,460,000 um2 | 2403.04 x 1849.60 um, 4,444,663 um2, pins and outline as 1.0 to 1.3 | the same | sign-off `placement`, `frozen`, `goals` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.075 ns, data at most 0.875 ns at ss | 0.075, 0.875 | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.512 ns, 3.371 ns at ss | 0.512, 3.370 | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.105 ns, 2.213 ns at ss | 0.105, 2.213 | clock report |
| clock power at the workload | at most 22.4 mW (goal) | 19.44 mW | 19.44 | sign-off `power`, `goals` |
| power at the workload | at most 173.4 mW (goal) | 169.1 mW at tt | 169.1 | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.01% on VDD, 2.04% on VSS | 2.01%, 2.04% | sign-off `ir` |
| DRC, LVS, antennas | clean | clean (LVS with the SRAMs as black boxes) | clean | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met; worst slew on a net of the used spares 0.666 ns against 0.75 | all met | sign-off `electrical`, `make eco-report` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.9%, branches 99.8% of the patched RTL; 30 of 30, 20 of 20 | 99.8%, 99.6%; 30 of 30, 20 of 20 | sign-off |
| spare cells | every register within 150 um of each kind | 12 used, 708 free; the rule holds on all 720 (144.1 um), the free ones reach every register within 278.5 um | 60 groups, 144.1 um | floorplan check, `make spares` |
| global route overflow after the tree | release aim: at most 971 tracks (1.0) | **3,062 tracks, missed** (1.3's layout, which the ECO keeps) | 3,062 | router, `make congestion` |
| signals on met1 to met4, power on met4 and met5 | | as required | as required | sign-off `routing`, floorplan check |

The Gray report and the clock report read the routed design with the flow's
extracted parasitics at ss_100C_1v60 and ff_n40C_1v95, and count the clock
arrivals with the constraints' 5% derate. From release 1.4 on they read the
sign-off command's extraction instead. On it the same layout's `core_clk`
insertion is 3.494 ns and its skew 0.527 ns at ss, 6 ps within the limit
(a trial on run 23's layout, *Terceira-MSTB floorplan*, *Clock trees*).
The IR figure feeds each met5 strap at its west and east ends, the only
places where the hub's grid can meet it, so the drop along the straps
counts as the block's.

The overflow counts tracks over the global router's adjusted capacity, and
the detailed route is clean. 1,798 tracks of it lie vertical in the east
strip, where the read side's data runs along the strip, and 867 in the
south row under the bank 0 SRAMs, where run 19 had 2,565 (*Terceira-MSTB
floorplan*, *The south row*).

### Gray report

Every Gray pointer bus from its launch registers to its first synchronizer
stage, in ns (run 23 on the ECO layout, `make gray-report`; run 20 gave the same on 1.3). Spread is the largest
difference in arrival between the bus's bits, against 1.0 ns, and delay is
the longest launch-to-first-stage data delay, against 6.0 ns.

| bus | spread, ss | delay, ss | spread, ff | delay, ff |
|---|---|---|---|---|
| lane 0 write pointer | 0.021 | 0.817 | 0.005 | 0.251 |
| lane 1 write pointer | 0.011 | 0.822 | 0.002 | 0.252 |
| lane 2 write pointer | 0.054 | 0.839 | 0.015 | 0.256 |
| lane 3 write pointer | 0.075 | 0.875 | 0.022 | 0.268 |
| lane 0 read pointer | 0.019 | 0.751 | 0.006 | 0.230 |
| lane 1 read pointer | 0.065 | 0.814 | 0.019 | 0.248 |
| lane 2 read pointer | 0.037 | 0.773 | 0.012 | 0.237 |
| lane 3 read pointer | 0.050 | 0.784 | 0.014 | 0.239 |

The write pointers run from `gen_lane[n].u_lane_rx.wr_gray_q` on the lane
clock to `u_deskew.gen_lane[n].u_sync_wr_gray` on `core_clk`, and the read
pointers from `u_deskew.gen_lane[n].rd_gray_q` back to
`gen_lane[n].u_lane_rx.u_sync_rd_gray`.

### Skew run

The bench's `skew` run (run 23, the ECO configuration's `bench`) drives the four lanes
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
| `make place` | floorplan on the footprint, power grid, scan insertion, placement with scan stitching, spare cells |
| `make gds` | clock trees with the chains restitched, repair, routing, antenna repair, the routed repairs on the sign-off's parasitics, fill, final views and GDS |
| `make views` | hand-off views: GDS, netlists and SPEF from the sign-off run, LEF, Liberty at three corners, shift Liberty at ss and ff, SDC per mode |
| `make final-timing` | the final layout's worst slack per mode, corner and clock group, its worst paths and clock latencies, on the sign-off command's extraction of the final DEF |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make power-sources` | writes the IR feed points of `signoff/power_sources.toml` from the final layout |
| `make own-checks` | floorplan check, spare report, Gray report, clock report, scan shift and four-state runs |
| `make spares` | the spare cells after placement, the tree and at the end: counts, groups, reach by unit, area and leakage |
| `make congestion` | the global route's overflow after the tree by layer, region and net |
| `make row-count` | what the south row carries after the tree: cells by kind, nets across cuts by kind against its tracks, the router's excess there |
| `make spare-reach` | the delay at ss of each spare kind driving 150 and 300 um of wire |
| `make signoff` | the 1.3 layout to GDS and `signoff run signoff/mstb.toml`, then the ECO, `signoff run signoff/mstb_ro_error.toml`, the own checks on the ECO layout and the ECO's reports (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make eco-ro-error` | the release 1.3.1 ECO on the 1.3 routed database: patched sources, their synthesis, the metal patch, final views and GDS in `build/eco` |
| `make eco-report`, `make eco-layers` | the ECO's new nets with their length and timing on the sign-off parasitics, and the routing that it changed per layer |
| `make check-floorplan-eco-bad` | the used-spare rules of the floorplan check and spare report on damaged copies of the ECO layout and its lists |
| `make correlation` | the flow's timing of the final layout on the sign-off run's parasitics |
| `make clock-power` | clock power per tree from the sign-off run's power of each instance |
| `make handoff` | the hand-off folder of the ECO layout, from its views and reports (`make handoff-base` for 1.3's) |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make readme-picture` | draws `runs/layout.png` from the final layout (`make eco-readme-picture` from the ECO layout, used spares marked) |

## Hand-off set

`make handoff` writes `build/eco/handoff/` from the ECO layout: the GDS, the LEF abstract, the
routed netlist without and with supply pins, the Liberty timing model and
the SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the `shift` mode's
timing model at ss and ff, the SDC of the `func` and `shift` modes with all
six clocks, the Gray report and the clock report as text, and a manifest.
The netlists and the SPEF files are the sign-off run's own, and the timing
models are written on its SPEF files. The manifest gives each file's size,
SHA-256 and origin, the commit, and the sign-off configuration and verdict,
and it refuses a file that differs from the sign-off run's. None of it is
committed. `doc/integration.rst` describes each file and what the views
leave out.

## Releases

| release | commit | configuration | verdict | run |
|---|---|---|---|---|
| 1.0 | `f359d1b` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 13 |
| 1.1 | `ec48323` | `signoff/mstb.toml` and `signoff/mstb_eb_peak.toml` | SIGNOFF PASS on both | 15 |
| 1.2 | `da80fd0` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 17 |
| 1.3, released with one miss | `fd0c7d5` | `signoff/mstb.toml` | SIGNOFF PASS mstb without the release bars; overflow aim missed, pending | 20 |
| 1.3.1, released with 1.3's miss | `f386a0c` | `signoff/mstb.toml` and `signoff/mstb_ro_error.toml` | SIGNOFF PASS on both, without the release bars; 1.3's overflow aim missed, pending | 23 |

To build a release, check out its commit into an empty folder and run its
own release target. Release 1.2, the last release signed off with the
bars:

    git clone REPOSITORY mstb-1.2 && cd mstb-1.2 && git checkout da80fd0
    make release NUM_CORES=8

and likewise `ec48323` for 1.1 and `f359d1b` for 1.0. Releases 1.3 and 1.3.1, whose
pending row keeps the bars from passing, are built as runs 20 and 23 built
them:

    git clone REPOSITORY mstb-1.3.1 && cd mstb-1.3.1 && git checkout f386a0c
    make signoff SIGNOFF_ARGS=--record NUM_CORES=8 && make handoff NUM_CORES=8

and likewise `fd0c7d5` for 1.3, whose `make handoff` is 1.3's own.

Release 1.1's `make release` rebuilds 1.0 first and then applies its ECO
(`eco/`), which main no longer holds. The sign-off command's `lock` check compares a
checkout with the locked files in force, which now hold release 1.1's bench
and model, so on release 1.0's commit it reports those files as changed.

## Release 1.3.1

Release 1.3.1 is commit `f386a0c` and **is released with release
1.3's one miss**, the global route overflow aim, which belongs to the base
layout that the ECO keeps. Run 23, on a clean clone of it with an empty
build folder and `NUM_CORES=8`, ran `make signoff SIGNOFF_ARGS=--record`
(108 minutes 19 seconds, 84 of them in the two sign-off runs, each
ended by its DRC, on a machine slower than run 20's) and `make handoff` (2 minutes 37 seconds), and gave
(`runs/r23_release.rst`):

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mstb_ro_error: 30 passed; not applicable: rebuilt, levels, faults, record
    handoff: 16 files and mstb_manifest.txt in build/eco/handoff, SIGNOFF PASS of mstb_ro_error

It rebuilt 1.3's routed database exactly (final DEF SHA-256
`77877572...71dcf174`, as run 20), and every own check passed on the ECO
layout. The change, from the interface to the layout:

- *Terceira-MSTB interface* and *Terceira-MSTB specification* say that a
  write to `ID`, `PARAMS`, `STATUS`, a stream's `LEVEL` or `CHUNK`, or an
  active slot table changes nothing and answers with `apb_slverr`, and
  give the outcome where such a write meets a table copy or a reset.
- `eco/ro_error.patch` changes the registers' error decode, the model and
  the bench. `make` applies it to a copy of the locked sources under
  `build/eco/src`, and synthesizes the copy as the reference for
  equivalence. The bench's `read_only` test runs in the `apb` run.
- `eco/ro_error_gates.tcl` is the same change in twelve spare gates, by
  hand, and `eco/ro_error.tcl` makes it on 1.3's routed database, timed on
  the sign-off command's parasitics of that layout: it finds the signals by
  the registers that they come from, takes the free spare of each kind
  nearest to what the list places it by, rewires it, routes the 25 changed
  nets again and fails on any router, antenna, slew, load or fanout fault.
- `signoff/mstb_ro_error.toml` signs the ECO layout off under the same
  limits, with a frozen table that keeps ports, pins, pin order, outline,
  base layers, clock trees, met5 and via4, and goals of no cell added,
  removed, moved or resized and at most 50 nets rerouted.

| figure | release 1.3 (run 20) | release 1.3.1 (run 23) |
|---|---|---|
| setup at ss, func / shift | +2.727 / +2.806 ns | +2.726 / +2.806 ns |
| hold at ff, func / shift | +0.129 / +0.105 ns | +0.129 / +0.105 ns |
| new paths, setup at ss / hold at ff | none | +6.308 / +0.364 ns |
| `core_clk` insertion / skew at ss | 3.370 / 0.512 ns | 3.371 / 0.512 ns |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| nets routed again | | 37 |
| layers with other shapes | | mcon to met4 (li1 by contact pads), met5 and via4 none |
| spares used / free | 0 / 720 | 12 / 708 |
| power at the workload, of it clocks | 169.1 / 19.44 mW | 169.1 / 19.44 mW |
| IR drop, VDD / VSS | 2.01% / 2.04% | 2.01% / 2.04% |

The first gate list broke the 0.75 ns slew limit on 14 pins (run 21): the
address registers drive their logic already, and only one spare group lies
within 100 um of them. The list that replaced it keeps every gate that
reads them in that group and drives every long net from a `mux2`, `inv` or
`buf` (run 22). The change was reviewed twice (*Design review*, rows E1
to E13).

What was not run or checked, beyond 1.3's list:

- the release bars, for 1.3's overflow;
- met4 and via3 change on 6 nets, since a net that gains a load is routed
  again whole; holding those masks would need the new branches routed
  alone;
- mutants of other draws than the sign-off's: draw 3 leaves 2 of 30 open,
  draw 5 fails the bar (*Design review*, E13);
- the bench aims a write at the copy of port 0's table, not of the upstream
  or port 1 tables;
- the spares left in reach of the register block are few: group 33 keeps
  its `buf` and `xor2` only.

## Release 1.3

Release 1.3 is commit `fd0c7d5` and **is released with one miss**, its
global route overflow aim. Run 20, `make signoff SIGNOFF_ARGS=--record
NUM_CORES=8` on a clean clone of it with an empty build folder, took 26
minutes 45 seconds. It built the layout to GDS, ran the sign-off and the
own checks, and `make handoff` built the hand-off set (16 files and the
manifest, 461 MB; `runs/r20_release.rst`):

    SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

The release bars were not used: the overflow aim is missed and stands in
`signoff/pending`, which the bars require empty. Every other aim that the
release holds is met. Run 19 was the first build of 1.3 (commit
`ec678dd`), with the spares and chain ends but 1.2's clock structure.

| figure | release 1.2 (run 17) | 1.3 first build (run 19) | release 1.3 (run 20) |
|---|---|---|---|
| setup at ss, func / shift | +2.709 / +3.120 ns | +2.137 / +2.791 ns | +2.727 / +2.806 ns |
| hold at ff, func / shift | +0.138 / +0.138 ns | +0.138 / +0.138 ns | +0.129 / +0.105 ns |
| `core_clk` insertion / skew at ss | 3.417 / 0.364 ns | 3.466 / 0.514 ns | 3.370 / 0.512 ns |
| clock power, all trees | 19.73 mW | 19.48 mW | 19.44 mW |
| power at the workload | 169.8 mW | 168.8 mW | 169.1 mW |
| IR drop, VDD / VSS | 2.04% / 2.05% | 2.03% / 2.04% | 2.01% / 2.04% |
| spare cells, farthest register | none | 720 in 60 groups, 144.5 um | 720 in 60 groups, 144.1 um |
| overflow after the tree / after the repairs | 4,674 / 5,395 | 4,314 / 4,558 | 3,062 / 3,654 |
| of it in the south row (`make row-count`) | not counted | 2,565 | 867 |
| utilization at the end | 58.1% | 57.8% | 57.6% |

The changes, with the trials behind them (`runs/r18_signoff.rst` to
`runs/r20_release.rst`, *Terceira-MSTB floorplan*, *The south row*):

- 60 groups of twelve spare cells (nine gates, two flops with reset and a
  tie cell) stand where the registers are, so that every register has a
  spare of each kind within 150 um. They are tied, fixed, on no chain and
  no clock net, and the floorplan check judges them on the routed design
  (*Terceira-MSTB integration*, *Spare cells*).
- The core scan chains run from their `scan_in` to their `scan_out` over
  slices of clock leaves, so that no chain end runs across the die.
- Every clock gate whose registers spread over 300 um is split by location
  before the tree, and the tree builder copies none of its own; every gate
  is sized to drive 2.
- Placement runs on placer seed 2.
- The routed repairs also repair setup, since routing left the core
  reset's recovery paths at +1.86 ns (run 18).
- `make congestion` counts the global route's overflow after the tree by
  layer, region and net, `make row-count` what the south row carries, and
  `make spares` reports the spares.

The overflow aim. Run 19's overflow lay mostly in the south row under the
bank 0 SRAMs. Counted across the row, 479 nets crossed a cut against 498
adjusted tracks: the data into and out of the write staging, the write
side's control, and 46 clock branches of the sixteen staging entries,
whose gates stood on the edge of the south-west SRAM. Five trials separated
what changed since 1.0, and thirteen tried fixes, each on placer seeds 1 and
2: a gate for each SRAM column (worse), gates split by span (the row's
excess down by 30 to 62% on both seeds), the split for the write side's
gates alone, the row held to 35% of cells (the excess moved up the west
strip), gates at their median register, and clock cells of size 4 and up.
No change kept the `core_clk` insertion within its limit on both seeds, and
the insertion moved more between seeds than any change moved it. Release
1.0's 971 tracks, too, were one placement among several. The split met the
limit on seed 2, one of four seeds tried, and 1.3's earlier structure met
it on seeds 1 and 2 by 34 and 12 ps and missed it on seeds 3 and 4.

What was not run or checked, beyond 1.2's list:

- the release bars, and the east strip's share of the overflow;
- the insertion limit on other placements, which a later change may move;
- a fix of 30 gates and 4 flops reaches its spares at 175 to 347 um
  (median by unit), not within 150 um (design review D2), and the spares'
  reach is a straight line, their wire up to 1.4 times longer (D3);
- the flow's own extraction reads func setup 155 ps below the sign-off's
  on one read side path, and the cause was not looked into.

## Release 1.2

Release 1.2 is commit `da80fd0`. Run 17, `make release NUM_CORES=8` on a
clean clone of it with an empty build folder, took 30 minutes 23 seconds.
It rebuilt the layout of run 16 exactly (final DEF SHA-256
`bc752b72...a8bef1`), ran the sign-off with the release bars, the own checks
and the hand-off (`runs/r17_release.rst`):

    SIGNOFF PASS mstb: 31 passed; not applicable: rebuilt, levels, faults
    handoff: 16 files and mstb_manifest.txt in build/flow/handoff, SIGNOFF PASS of mstb

| figure | release 1.1 (run 15) | release 1.2 (run 17) |
|---|---|---|
| clock power, `core_clk` / lanes / `pclk` | 22.29 / 2.58 / 0.12 mW | 17.62 / 1.99 / 0.12 mW |
| clock power, all trees | 24.99 mW | 19.73 mW |
| power at the workload | 173.5 mW | 169.8 mW |
| clock gates, of them copies | 1,768, 1,435 | 627, 294 |
| hold at ff, func / shift | +0.032 / +0.032 ns | +0.138 / +0.138 ns |
| setup at ss, func / shift | +1.446 / +2.978 ns | +2.709 / +3.120 ns |
| `core_clk` insertion / skew at ss | 3.336 / 0.426 ns | 3.417 / 0.364 ns |

The changes behind it, with the trials that decided them
(`runs/r16_signoff.rst`, `doc/floorplan.rst`):

- The die, core and pins come from a footprint written from release 1.0's
  final DEF (`signoff/mstb_footprint.def`), and the configuration's frozen
  table compares ports, pins, pin order and outline with it.
- Every clock gate stands at the middle of its registers before the tree,
  our flow copies none, and the tree builder copies a gate only where its
  own timing of the tree shows a late branch.
- The scan chains are restitched after the tree, leaf by leaf, and the
  restitch fails the stage if it would move any functional input.
- The repairs after the tree keep the `scan_en` tree within its 24-load
  budget, which the floorplan check now judges on the routed design.
- The routed repairs time on the sign-off's own parasitics, read before the
  constraints, and judge their new routes before the stage ends. The flow
  and sign-off agree on setup within 3 ps, and the flow reads hold 22 ps
  low on one output budget (`make correlation`).
- The hand-off's netlists and SPEF files are the sign-off run's, and the
  timing models are written on its SPEF files.

The hand-off holds 16 files and the manifest, 467 MB. The commits after
`da80fd0` change only this README and the run records.

What was not run or checked, beyond 1.0's and 1.1's lists below: the clock
power trials ran on estimated parasitics with run 15's workload activity;
the write staging entries' registers were not clustered and no finer
gating was tried; the global route's overflow after the tree rose to 4,674
tracks, which release 1.3 counted by layer, region and net (the detailed
route is clean).

## Release 1.1

Release 1.1 is commit `ec48323`. It added the `EB_PEAK` register as a
functional ECO on the routed database of release 1.0: the RTL, model and
bench change was a patch (`eco/eb_peak.patch`) applied to a copy of the 1.0
sources, and scripts under `eco/` built the new logic into the 1.0 layout
with every 1.0 cell in place (449 cells added, 89 removed, 1,122 nets
routed again), under a configuration of its own with a frozen table. Run
15, its release run, signed off both 1.0 and the ECO layout
(`runs/r15_release.rst`). The ECO's change is now in `rtl/`, `model/` and
`tb/`, and its scripts were retired from main: release 1.1 (run 15) was
their last run, and they stay in its commit for a later ECO to start from.

What was not run or checked there, beyond 1.0's list: the clear in the
cycle of a new peak is checked by an RTL assertion, not at the pins, and an
`EB_PEAK` clear in flight during `presetn` is not tested
(`doc/design_review.rst`, P4, P14).

## Release 1.0

Release 1.0 is commit `f359d1b`. Run 13, `make release NUM_CORES=8` on a
clean clone of it with an empty build folder, rebuilt the layout to GDS,
ran `signoff run signoff/mstb.toml --release` to
`SIGNOFF PASS mstb: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
passed every own check and built the hand-off folder: 14 files, 536 MB
(`runs/r13_release.rst`).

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

Test `short_lines` covers both. Release 1.1 added the `EB_PEAK` register
(review rows P1 to P16), first as a patch and, from release 1.2, in `rtl/`
(`754e1e8`). Releases 1.2 and 1.3 change no other RTL. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | one Tcl script per layout stage, driven by the `Makefile` |
| `tools/` | the tool commands, the synthesis script and the tool versions |
| `eco/` | release 1.3.1's patch of the RTL, model and bench, its gate list and the ECO's scripts and make rules |
| `signoff/` | the sign-off configurations of 1.3 and of the 1.3.1 ECO, their layout settings, the footprint of releases 1.0 to 1.3, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks, reports and their bad-input cases |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
