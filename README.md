# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![routed layout, SRAMs by bank and column, cells coloured by unit, spare cells in magenta, the spares used by release 1.3.1 in black](runs/layout.png)

The picture is the routed layout of release 1.3.1 (run 23). The lane
receivers sit in the north-west by the lane pins, the write side runs down
the west strip to the bank 0 SRAMs in the south, and the read side fills the
east strip by the ports. The black dots are the twelve spares that 1.3.1
wired into the register block.

## Status

Main holds the sources of release 1.4, which will be a new full build.
Its RTL, model and bench include release 1.3.1's change, in which a write to
a read-only register address answers with `apb_slverr`. Release 1.4's run
has not been made, so the figures below are still release 1.3.1's, commit
`f386a0c`, from run 23. That run rebuilt release 1.3's layout to the same SHA-256, made 1.3.1's
change in the metal layers and gave `SIGNOFF PASS mstb` and
`SIGNOFF PASS mstb_ro_error`, and every one of our own checks passed on the
changed layout. **Release 1.3.1 is released with release 1.3's one miss**,
the global route overflow after the clock tree (3,062 tracks against the
aim of 971). It stands in `signoff/pending`, so the run was made with
`--record` and without the release bars, which need an empty pending list.
Release 1.2 stays the last release signed off with the bars.

## Targets and results

Timing is at 5% OCV with extracted parasitics. Paths that touch the SRAMs
rest on their typical-only timing view and are estimates. The Gray and
clock reports read the routed design with the sign-off command's extraction
at ss_100C_1v60 and ff_n40C_1v95 (from release 1.4; run 23 read the flow's
own).

| target | requirement | measured (1.3.1, run 23) | from |
|---|---|---|---|
| setup, func, all clocks | slack of 0 or more; release aim +2.0 ns at ss | +2.726 ns at ss, +4.158 at tt, +4.551 at ff | sign-off `slack` |
| hold, func | slack of 0 or more; release aim +0.060 ns at ff | +0.427 ns at ss, +0.214 at tt, +0.129 at ff | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.806 ns, hold +0.105 ns at worst | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| skew run | no buffer overflow, no stream underflow | none, largest elastic buffer fill 4 of 16 words | bench `skew` |
| cells | about 36,000 | 43,150 in synthesis, 65,616 placed | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 46.0% (57.6% at the end) | clock report |
| outline | 1.3:1, die area at most 4,460,000 um2 | 2403.04 x 1849.60 um, 4,444,663 um2, pins and outline as 1.0 to 1.3 | sign-off `placement`, `frozen`, `goals` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.075 ns, data at most 0.875 ns at ss | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.512 ns, 3.371 ns at ss | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.105 ns, 2.213 ns at ss | clock report |
| clock power at the workload | at most 22.4 mW (goal) | 19.44 mW | sign-off `power`, `goals` |
| power at the workload | at most 173.4 mW (goal) | 169.1 mW at tt | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.01% on VDD, 2.04% on VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | clean (LVS with the SRAMs as black boxes) | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met | sign-off `electrical` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.9%, branches 99.8%; 30 of 30, 20 of 20 | sign-off |
| spare cells | from 1.4, two groups within 100 um straight line of every register (140 um routed) | 720 in 60 groups, each kind within 144.1 um (1.3's rule of 150 um), 12 used by 1.3.1 | floorplan check, `make spares` |
| global route overflow after the tree | release aim: at most 971 tracks (1.0) | **3,062 tracks, missed** | router, `make congestion` |
| signals on met1 to met4, power on met4 and met5 | | as required | sign-off `routing`, floorplan check |

## Open items

- Release 1.4's release run, from synthesis to the hand-off, has not been
  made. Its figures will replace run 23's above.
- The overflow aim of 971 tracks was release 1.0's flow on one placement,
  and the same flow gives 4,506 on another placer seed. Of run 23's 3,062
  tracks, 1,798 lie vertical in the east strip and 867 in the south row.
- The `core_clk` insertion at ss moves by up to 1.5 ns between placements
  around its 3.5 ns limit. Of four placer seeds only seed 2 met it, with
  130 ps to spare, so the flow places on seed 2.

## Using it

The flow needs `signoff`, OpenROAD, KLayout, Verilator, the sky130A PDK
under `$PDK_ROOT` and OpenROAD's flow scripts under `$FLOW_HOME`, and writes
to `build/`. The tools for synthesis, layout, simulation and equivalence are
named only in `tools/`, with their command lines, versions and steps.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: sign-off of sources and bench, the flow through placement, equivalence, early sign-off, floorplan check, bad inputs |
| `make gds` | synthesis to GDS (`make synth`, `make place` and so on stop earlier) |
| `make signoff` | the layout to GDS, `signoff run signoff/mstb.toml` and our own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the views and the hand-off folder `build/flow/handoff` under the sign-off run's verdict (*Terceira-MSTB integration*, *Hand-off set*) |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make own-checks` | floorplan check, spare report, Gray report, clock report, scan shift and four-state runs |
| `make check-floorplan-bad`, `own-checks-bad`, `handoff-bad`, `congestion-bad`, `row-count-bad`, `eco-layers-bad` | each check on its bad inputs, which it must refuse |
| `make equivalence`, `correlation`, `clock-power`, `congestion`, `row-count`, `spares`, `spare-reach` | equivalence of the placed netlist, and reports |
| `make eco-layers ECO_DEF=...` | the routing that a metal-only change redrew, per layer, against `build/flow/final.def` |
| `make power-sources`, `make readme-picture` | the IR feed points and the picture above, from the final layout |

## Releases

| release | commit | configuration | verdict | run |
|---|---|---|---|---|
| 1.0 | `f359d1b` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 13 |
| 1.1 | `ec48323` | `signoff/mstb.toml` and `signoff/mstb_eb_peak.toml` | SIGNOFF PASS on both | 15 |
| 1.2 | `da80fd0` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 17 |
| 1.3, released with one miss | `fd0c7d5` | `signoff/mstb.toml` | SIGNOFF PASS without the release bars, overflow aim pending | 20 |
| 1.3.1, released with 1.3's miss | `f386a0c` | `signoff/mstb.toml` and `signoff/mstb_ro_error.toml` | SIGNOFF PASS on both without the release bars, 1.3's overflow aim pending | 23 |

What each release changed, its figures and what it left unchecked are given
in *Terceira-MSTB release history*. To build a release, check out its
commit into an empty folder and run its own targets, `make release` for
1.0 to 1.2 and, as runs 20 and 23 did, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` for 1.3 and 1.3.1:

    git clone REPOSITORY mstb-1.3.1 && cd mstb-1.3.1 && git checkout f386a0c
    make signoff SIGNOFF_ARGS=--record NUM_CORES=8 && make handoff NUM_CORES=8

The sign-off command's `lock` check compares a checkout with the locked
files in force, which now hold release 1.4's sources, so on an earlier
release's commit it reports the files that differ as changed.
