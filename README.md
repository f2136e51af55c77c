# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C. `STREAMS` is 2,
the value whose synthesis came nearest the planned 36,000 cells.

![routed layout of release 1.4, SRAMs by bank and column, cells coloured by unit, the core_clk trunk in black with its taps as squares, spare cells as magenta dots](runs/layout.png)

The picture is the routed layout of release 1.4 (run 26). The lane
receivers sit in the north-west by the lane pins, the write side runs down
the west strip to the bank 0 SRAMs in the south, and the read side fills the
east strip by the ports. The black lines are the `core_clk` trunk, from the
pin on the north edge down the bank corridor to the middle of the array and
out to its 19 taps (*Terceira-MSTB floorplan*, *Clock trees*).

## Status

Release 1.4 is commit `472f3f0`, made by run 26 from a clean clone into
an empty build folder at `NUM_CORES=8`: `make signoff SIGNOFF_ARGS=--record`
gave `SIGNOFF PASS mstb: 30 passed; not applicable: rebuilt, levels, faults, record`, and `make handoff` built the hand-off set. Its RTL, model
and bench carry release 1.3.1's change, in which a write to a read-only
register address answers with `apb_slverr`. The layout is new: a designed
`core_clk` trunk that holds the tree within its limits on every placer seed
tried, a floorplan whose strips and bank corridor are sized from what runs
along them, and 340 spare groups placed two to every register.
**Release 1.4 is released with two misses** of our own, both in
`signoff/pending`: the global route overflow after the tree is 1,077
tracks against the aim of 971, and after routing one register lies
100.1 um from its second spare group against the plan's 100 um. So the run was made with `--record` and
without the release bars, which need an empty pending list. Release 1.2
stays the last release signed off with the bars.

## Targets and results

Figures from run 26. Timing is at 5% OCV with extracted parasitics. Paths
that touch the SRAMs rest on their typical-only timing view and are
estimates. The Gray and clock reports read the routed design with the
sign-off command's extraction at ss_100C_1v60 and ff_n40C_1v95.

| target | requirement | measured (1.4, run 26) | from |
|---|---|---|---|
| setup, func, all clocks | slack of 0 or more; release aim +2.0 ns at ss | +2.778 ns at ss, +4.190 at tt, +4.562 at ff | sign-off `slack` |
| hold, func | slack of 0 or more; release aim +0.060 ns at ff | +0.342 ns at ss, +0.150 at tt, +0.094 at ff | sign-off `slack` |
| setup and hold, shift at 20 MHz | slack of 0 or more | setup +2.778 ns, hold +0.094 ns at worst | sign-off `slack` |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| skew run | no buffer overflow, no stream underflow | none, largest elastic buffer fill 4 of 16 words | bench `skew` |
| cells | about 36,000 | 43,150 in synthesis, 68,747 placed (3,400 of them spare) | sign-off `size`, `placement` |
| utilization at the floorplan | 46% | 45.3% (60.5% at the end) | clock report |
| outline | 1.3:1, die area at most 4,460,000 um2 | 2403.04 x 1849.60 um, 4,444,663 um2, pins and outline as 1.0 to 1.3 | sign-off `placement`, `frozen`, `goals` |
| Gray pointers | spread 1.0 ns, 6.0 ns to the first stage | spread at most 0.072 ns, data at most 0.876 ns at ss | Gray report |
| core clock tree | skew 0.6 ns, insertion 3.5 ns | 0.335 ns, 3.112 ns at ss; 0.172 ns, 1.229 ns at ff | clock report |
| lane clock trees | skew 0.5 ns, insertion 3.0 ns | at most 0.121 ns, 2.229 ns at ss | clock report |
| clock power at the workload | at most 22.4 mW (goal) | 20.28 mW | sign-off `power`, `goals` |
| power at the workload | at most 173.4 mW (goal) | 170.03 mW at tt | sign-off `power`, `goals` |
| static IR drop | 3% per rail | 2.02% on VDD, 2.03% on VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | clean (LVS with the SRAMs as black boxes) | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met; worst slew 0.673 ns at an SRAM address pin against 0.75 | sign-off `electrical` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.9%, branches 99.8%; 30 of 30, 20 of 20 | sign-off |
| spare cells | two groups within 100 um straight line of every register (140 um routed) | 340 groups of 10; **100.1 um at worst, missed by one register** | floorplan check, `make spares` |
| global route overflow after the tree | release aim: at most 971 tracks (1.0) | **1,077 tracks, missed** (3,844 after the repairs at global route), detailed route clean | router, `make congestion` |
| signals on met1 to met4, power on met4 and met5 | | as required | sign-off `routing`, floorplan check |

## Open items

- One register lies 100.1 um from its second spare group after routing,
  against the plan's 100 um. The groups are placed to cover every register
  within 86 um at placement, which the repairs erode; the next release
  places them within a smaller radius.
- The overflow after the tree is 1,077 tracks against the aim of 971. Run
  24's four seeds gave 866 to 1,102 on the same flow, and the 128 buffers
  that run 26's flow puts beside the SRAMs' shared inputs moved seed 1 from
  866. The repairs at global route then raise it to 3,844, and the detailed
  router still routes it clean.
- The mutant draws other than the sign-off's keep three open survivors
  (*Design review*, row E13), and the bench's copy-cycle write aims only
  at port 0's table.
- Spare reach is judged in a straight line; there is no metal fill or
  density check; SRAM insides are not in DRC or LVS; SRAM timing is typical
  only; shift models exist at ss and ff only.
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
| `make check-floorplan-bad`, `own-checks-bad`, `handoff-bad`, `congestion-bad`, `row-count-bad`, `eco-layers-bad` | each check on its bad inputs, which it must refuse |
| `make equivalence`, `correlation`, `clock-power`, `congestion`, `row-count`, `spares`, `spare-reach` | equivalence of the placed netlist, and reports |
| `make eco-layers ECO_DEF=...` | the routing that a metal-only change redrew, per layer, against `build/flow/final.def` |
| `make power-sources`, `make readme-picture` | the IR feed points and the picture above, from the final layout |
| `make seed-trials`, `make tree-power`, `make strip-count` | placer seeds 1 to 4 side by side through the first global route with their tree, route and timing figures; the clock network's power of a tree; what each side strip carries |

## Releases

| release | commit | configuration | verdict | run |
|---|---|---|---|---|
| 1.0 | `f359d1b` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 13 |
| 1.1 | `ec48323` | `signoff/mstb.toml` and `signoff/mstb_eb_peak.toml` | SIGNOFF PASS on both | 15 |
| 1.2 | `da80fd0` | `signoff/mstb.toml` | SIGNOFF PASS mstb | 17 |
| 1.3, released with one miss | `fd0c7d5` | `signoff/mstb.toml` | SIGNOFF PASS without the release bars, overflow aim pending | 20 |
| 1.3.1, released with 1.3's miss | `f386a0c` | `signoff/mstb.toml` and `signoff/mstb_ro_error.toml` | SIGNOFF PASS on both without the release bars, 1.3's overflow aim pending | 23 |
| 1.4, released with two misses | `472f3f0` | `signoff/mstb.toml` | SIGNOFF PASS without the release bars, overflow aim and spare reach pending | 26 |

What each release changed, its figures and what it left unchecked are given
in *Terceira-MSTB release history*. To build a release, check out its
commit into an empty folder and run its own targets, `make release` for
1.0 to 1.2 and, as runs 20, 23 and 26 did, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` for 1.3, 1.3.1 and 1.4:

    git clone REPOSITORY mstb-1.4 && cd mstb-1.4 && git checkout 472f3f0
    make signoff SIGNOFF_ARGS=--record NUM_CORES=8 && make handoff NUM_CORES=8

`make signoff` ends with exit 2 on 1.4, since the floorplan check fails on
the listed spare reach. The sign-off command's `lock` check compares a
checkout with the locked files in force, so on an earlier release's commit
it reports the files that differ as changed.
