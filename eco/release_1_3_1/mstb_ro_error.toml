include = ["signoff/mstb.limits.toml", "signoff/power_sources.toml", "signoff/mstb_layout.toml"]
design = "build/eco/design.json"

# Release 1.3.1: writes to read-only addresses answer with apb_slverr, a
# metal-only ECO on the routed 1.3 layout
[vars]
layout = "build/eco"

# the resynthesized patched RTL and the ECO's final views
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO changes wires and vias on met1 to met4 only. Every cell stays as
# 1.3 placed it, fill included, the clock trees keep their cells, places and
# sinks, and met5 and via4, which carry only the power grid, keep every
# shape.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["met5", "via4"]
reason = "a metal-only change on the base layers of release 1.3, which must not remake its transistor, contact or upper masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch touches 25 nets (12 new, 13 that gain or lose pins), and the
# router moved 12 neighbours: 37 nets with other routing in its first trial
# that held the limits (run 22). A run that needs far more has disturbed
# more than the patch's neighbourhood.
[[goal]]
figure = "nets_rerouted"
max = 50

# release 1.2's goals, which the ECO must keep
[[goal]]
figure = "clock_power_mw"
max = 22.4

[[goal]]
figure = "power_mw"
max = 173.4
