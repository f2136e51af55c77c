# Terceira-MSTB

Terceira-MSTB is the MST branch switch of a two-port DisplayPort hub. It takes
one four-lane upstream link at 2.7 Gb/s per lane, aligns and descrambles the
lanes on their recovered clocks, recovers the DSC-compressed streams from the
64-slot MTPs, buffers them in eight 512 x 32 SRAMs and repacks each stream
into the MTPs of one of two downstream ports. It is one flat sky130hd block,
`mstb`, with the core clock at 82.5 MHz at ss, 1.60 V, 100 C.

![placed layout](runs/layout.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV | 12.121 ns | placed WNS pending | |
| lane clocks | 14.814 ns | placed WNS pending | |
| APB clock | 20.0 ns | placed WNS pending | |
| lane symbols per lane clock | 16 | 16 | bench `workload` |
| port symbols per core cycle | 16 | 16 | bench `workload` |
| cells | about 36,000 (ceiling 72,000) | 40,537 after synthesis, STREAMS = 2 | whole-top synthesis |
| utilization at the floorplan | 46% | pending | |
| outline | 1.3:1 | pending | |
| Gray spread and delay | 1.0 ns, 6.0 ns | not measured yet | |
| clock trees | core 0.6 / 3.5 ns, lanes 0.5 / 3.0 ns | not built yet | |
| static IR drop | 3% per rail | not measured yet | |

The design is not signed off. The open items stand in `signoff/pending` and
`tb/pending`.

## Using it

The test command, run by CI:

    bash .ci/run

It needs the sign-off command `signoff` and the tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD, Verilator and the sky130A PDK under `$PDK_ROOT` with OpenROAD's
flow scripts under `$FLOW_HOME`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` with `constraints/mstb_func.sdc` |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make groute` | global route, to judge congestion |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/mstb.toml --only lock,design,bench` | the bench on the RTL |

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | one Tcl script per layout stage, driven by the `Makefile` |
| `tools/` | the tool commands, the synthesis script and the tool versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own checks and their bad-input cases |
