include = ["signoff/mstb.limits.toml", "signoff/power_sources.toml", "signoff/mstb_layout.toml"]
design = "design.json"

# the layout folder; a run on a snapshot gives -D layout=build/NAME
[vars]
layout = "build/flow"

# Outputs of the flow's synthesis and final stages
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"


# Release 1.2 is a drop-in for 1.1: ports, pins, pin order and outline as
# 1.1 has them, which are 1.0's. The footprint is written by
# scripts/footprint.py from 1.0's final DEF.
[frozen]
start = "signoff/mstb_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces 1.1 in the hub's floorplan, so its footprint must not change"

# Release 1.2 recovers the clock power that the gate copies of 1.0 cost:
# 10% below the 24.9 mW of release 1.0's sign-off at the workload.
[[goal]]
figure = "clock_power_mw"
max = 22.4

# and the whole block below release 1.1's 173.5 mW at the workload
[[goal]]
figure = "power_mw"
max = 173.4
