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

