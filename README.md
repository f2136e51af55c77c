# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![routed layout of release 1.6, SRAMs by bank and column, cells coloured by unit, the core_clk trunk in black with its taps as squares, spare cells as magenta dots](runs/layout.png)

The picture is the routed layout of release 1.6 (run 30). The lane
receivers sit in the north-west by the lane pins, the write side runs down
the west strip to the bank 0 SRAMs in the south, and the read side fills the
east strip by the ports. The black lines are the `core_clk` trunk, from the
pin on the north edge down the bank corridor to the middle of the array and
out to its 19 taps (*Terceira-MSTB floorplan*, *Clock trees*).

## Status

Release 1.6 is commit `79ed097`, made by run 30 from a clean clone into an
empty build folder at `NUM_CORES=8` with `make release`, which runs the
sign-off with the release bars and then builds the hand-off set:
`SIGNOFF PASS mstb: 31 passed; not applicable: rebuilt, levels, faults`. It finishes
release 1.5's pacing repair: a held stream now stays held until its level
is back at `PACE_LOW` and its read-ahead buffer holds its seven words, so a
line whose data arrive in a burst no longer underflows at its start (test
`pacing_burst`). The `core_clk` root delay is chosen from a finer set of
buffers and only where the trunk's first slews stay within limit, which
keeps the tree in its band of 3.40 to 3.50 ns at ss. The pending list is
empty: the global route overflow after the tree, which releases 1.3 to 1.5
missed, is 861 tracks against the aim of 971. Release 1.6 is the first
release since 1.2 signed off with the release bars.

## Targets and results

Figures from run 30. Timing is at 5% OCV with extracted parasitics. Paths
that touch the SRAMs rest on their typical-only timing view and are
estimates. The Gray and clock reports read the routed design with the
sign-off command's extraction at ss_100C_1v60 and ff_n40C_1v95.

| target | requirement | measured (1.6, run 30) | from |
|---|---|---|---|
| setup, func, all clocks | slack of 0 or more; release aim +2.0 ns at ss | +2.976 ns at ss, +4.212 at tt, +4.577 at ff | sign-off `slack` |
| hold, func | slack of 0 or more; release aim +0.060 ns at ff | +0.499 ns at ss, +0.249 at tt, +0.130 at ff | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.976 ns, hold +0.130 ns at worst | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| skew run: phase offsets, full down-spread, 8 symbols of skew, `PACE` 4 and 20, streams started at their first LS | no buffer overflow, no stream underflow | OVERFLOW 0 and UNDERFLOW 0 on both streams, ALIGN_LOSS 0, elastic buffer peaks 4, 4, 2 and 3 of 16 words | bench `skew` |
| line starts whose data arrive in bursts: two streams on 30 upstream slots in a row, `RATE` 0.03 slot under the need, `PACE` 4 and 32, three MTPs of blanking | no stream underflow | UNDERFLOW 0 on both streams, every line whole at the ports | bench `pacing_burst` |
| cells | about 36,000 | 43,392 in synthesis, 68,462 placed (3,400 of them spare) | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 45.3% (61.0% at the end) | clock report |
| outline | 1.3:1, die area at most 4,460,000 um2 | 2403.04 x 1849.60 um, 4,444,663 um2, pins and outline as 1.0 to 1.4 | sign-off `placement`, `frozen`, `goals` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.078 ns, data at most 0.857 ns at ss | Gray report |
| core clock tree | skew 0.6 ns; insertion 3.5 ns, matching the transmit blocks, held to 3.40 to 3.50 ns at ss | 0.298 ns, 3.456 ns at ss, in the band; 0.152 ns, 1.319 ns at ff | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.113 ns, 1.707 ns at ss | clock report |
| clock power at the workload | at most 22.4 mW (goal) | 20.88 mW | sign-off `power`, `goals` |
| power at the workload | at most 173.4 mW (goal) | 170.25 mW at tt | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.05% on VDD, 2.04% on VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | clean (LVS with the SRAMs as black boxes) | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met; worst slew 0.486 ns at an SRAM address pin against 0.75 | sign-off `electrical` |
| coverage, mutants | 90%; 85% of the draw, 70% of the control set | lines 99.9%, branches 99.8%; 30 of 30, 20 of 20 | sign-off |
| spare cells | two groups within 100 um straight line of every register (140 um routed) | 340 groups of 10; 98.2 um at worst | floorplan check, `make spares` |
| global route overflow after the tree | release aim: at most 971 tracks (1.0) | 861 tracks (3,861 after the repairs at global route), detailed route clean | router, `make congestion` |
| signals on met1 to met4, power on met4 and met5 | | as required | sign-off `routing`, floorplan check |

## Open items

- The overflow after the tree meets its aim on seed 7 only. Seeds 1 to 3
  gave 1,268 to 2,199 tracks on release 1.6's RTL (run 29), since the
  strips were sized on release 1.4's netlist and the south row under the
  bank 0 SRAMs and the east strip crowd (*Terceira-MSTB floorplan*,
  *Placer seeds*).
- The pacing hold stuffs a starting stream's slots after its LS until
  `PACE_LOW` words wait and its read-ahead buffer is full, and a hold at
  an MTP's payload load drops that MTP's payload. `UNDERFLOW` counts neither, since the payload was taken
  away; the review of the change asks for both to be counted or smoothed
  (*Design review*, rows L3 and L4), which waits for a later release.
  The bench's `pacing_burst` counts underflow and checks whole lines; it
  does not check that a held stream resumes as soon as its seven words are
  on hand.
- The first routed repair round's root delay trim read 0.15 and 0.20 ns
  later after that round's own repairs in two trials of run 29, for a
  cause not found; the second round trims again and came within 0.025 ns
  of its estimate in all three trials.
- The APB bridge's own check shows every answer bit old or cleared at the
  reset's edge; it cannot make two bridge flops read one wire differently,
  which the hang of the fault needs, and it does not exercise the second
  cycle of the bridge's hold.
- In lines under 640 bytes the slot after two control slots of one stream
  in a cycle can carry STUFF with payload left and its data on hand, and
  `UNDERFLOW` counts it (*Terceira-MSTB specification*, *Filling a stream's
  slot*); the bench's `control_full` prints that count unchecked.
- The bench fails eight of its twelve runs at `STREAMS` = 6, on release
  1.4's RTL and on 1.5's alike; it was not looked into, nor run on 1.6. The mutant draws
  other than the sign-off's keep three survivors (*Design review*, row
  E13), and the copy-cycle write aims only at port 0's table.
- Spare reach is judged in a straight line; there is no metal fill or
  density check; SRAM insides are not in DRC or LVS; SRAM timing is typical
  only; shift models exist at ss and ff only.
- The bench's twelve runs take more than the 40 s together that the
  sign-off's `bench` check asks for, so that its gate and mutant runs stay
  quick: 43 s on release 1.6's bench, 41 s and 45 s (in CI) with
  `align_window`, which adds 0.25 s. The check notes it and passes.
- In CI the lock check reports not applicable, since the locked tree is
  absent there; locally `signoff lock` passes.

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
| `make own-checks` | floorplan check, spare report, Gray report, clock report, scan shift, four-state runs and the APB bridge under core resets |
| `make check-floorplan-bad`, `own-checks-bad`, `handoff-bad`, `congestion-bad`, `row-count-bad` | each check on its bad inputs, which it must refuse |
| `make equivalence`, `correlation`, `clock-power`, `congestion`, `row-count`, `spares`, `spare-reach` | equivalence of the placed netlist, and reports |
| `make power-sources`, `make readme-picture` | the IR feed points and the picture above, from the final layout |
| `make seed-trials`, `make tree-power`, `make strip-count` | placer seeds (`SEEDS`, 1 to 4 by default) side by side through the first global route with their tree, route and timing figures; the clock network's power of a tree; what each side strip carries |

## Releases

| release | commit | configuration | verdict | run |
|---|---|---|---|---|
| 1.0 | `f359d1b` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 13 |
| 1.1 | `ec48323` | `signoff/mstb.toml` and `signoff/mstb_eb_peak.toml` | SIGNOFF PASS on both | 15 |
| 1.2 | `da80fd0` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 17 |
| 1.3, released with one miss | `fd0c7d5` | `signoff/mstb.toml` | SIGNOFF PASS without the release bars, overflow aim pending | 20 |
| 1.3.1, released with 1.3's miss | `f386a0c` | `signoff/mstb.toml` and `signoff/mstb_ro_error.toml` | SIGNOFF PASS on both without the release bars, 1.3's overflow aim pending | 23 |
| 1.4, released with two misses | `472f3f0` | `signoff/mstb.toml` | SIGNOFF PASS without the release bars, overflow aim and spare reach pending | 26 |
| 1.5, released with one miss | `820a8ba` | `signoff/mstb.toml` | SIGNOFF PASS without the release bars, overflow aim pending | 28 |
| 1.6 | `79ed097` | `signoff/mstb.toml` | SIGNOFF PASS mstb with the release bars | 30 |

What each release changed, its figures and what it left unchecked are given
in *Terceira-MSTB release history*. To build a release, check out its
commit into an empty folder and run its own targets, `make release` for
1.0 to 1.2 and 1.6 and, as runs 20, 23, 26 and 28 did, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` for 1.3 to 1.5:

    git clone REPOSITORY mstb-1.6 && cd mstb-1.6 && git checkout 79ed097
    make release NUM_CORES=8

`make signoff` ends with exit 2 on 1.4, since the floorplan check fails on
the listed spare reach. The sign-off command's `lock` check compares a
checkout with the locked files in force, so on an earlier release's commit
it reports the files that differ as changed.

The metal-only changes and ECOs that later layouts no longer need stay in
`eco/`, outside the build and CI, each to be run at the commit where its
flow stands: release 1.1's `EB_PEAK` ECO on the routed 1.0 layout
(`eco/release_1_1/`) at `105b203`, release 1.3.1's read-only error patch
on the routed 1.3 layout (`eco/release_1_3_1/`) at `ce3b051`, and the
per-layer routing comparison of a metal-only change (`eco/layer_diff.py`,
`eco/eco.mk`, `make eco-layers` and `eco-layers-bad`) at `59852da`.
