include = ["signoff/mstb.limits.toml", "signoff/power_sources.toml", "signoff/mstb_layout.toml"]
design = "eco/design.json"

# Release 1.1: EB_PEAK, an ECO on the routed 1.0 layout
[vars]
layout = "build/eco"

# the resynthesized patched RTL and the ECO's final views
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the new registers, clock sinks that 1.0 did not have, and their own leaf buffer
    "u_registers.gen_peak*",
    "eco_clock_buffer*",
    # the replaced read-select logic and its buffers and diodes, dead once the new logic drives the read data
    "_30483_",
    "_30484_",
    "_30485_",
    "_30486_",
    "_30487_",
    "_30488_",
    "_30490_",
    "_30491_",
    "_30492_",
    "_30494_",
    "_30495_",
    "_30496_",
    "_30497_",
    "_30498_",
    "_30500_",
    "_30501_",
    "_30503_",
    "_30504_",
    "_30505_",
    "_30506_",
    "_30507_",
    "_30512_",
    "_30513_",
    "_30530_",
    "_30531_",
    "_30532_",
    "_30533_",
    "_30534_",
    "_30535_",
    "_30536_",
    "_30538_",
    "_30539_",
    "_30540_",
    "_30541_",
    "_30542_",
    "_30543_",
    "_30550_",
    "_30551_",
    "_30552_",
    "_30554_",
    "_30558_",
    "_30560_",
    "_31250_",
    "_56614_",
    "_56616_",
    "load_slew21010",
    "load_slew21124",
    "rebuffer10214",
    "rebuffer10355",
    "rebuffer12071",
    "rebuffer13217",
    "rebuffer13543",
    "rebuffer13544",
    "rebuffer13545",
    "rebuffer13546",
    "rebuffer13547",
    "rebuffer16294",
    "rebuffer16295",
    "rebuffer16406",
    "rebuffer17148",
    "rebuffer17424",
    "rebuffer17521",
    "rebuffer17522",
    "rebuffer23680",
    "rebuffer23681",
    "rebuffer23732",
    "rebuffer23733",
    "rebuffer24037",
    "rebuffer25847",
    "rebuffer25848",
    "rebuffer26023",
    "rebuffer26258",
    "rebuffer26388",
    "rebuffer3954",
    "rebuffer3955",
    "rebuffer3956",
    "rebuffer3957",
    "rebuffer3984",
    "rebuffer3985",
    "rebuffer5177",
    "rebuffer5285",
    "remap25124",
    "remap25162",
    "remap25165",
    "remap27224",
    "remap27225",
    "remap27500",
    "remap28889",
    "u_registers.rdata_q[28]$_DFF_PP0__17861",
]
reason = "The ECO adds the EB_PEAK registers, which are new sinks of the core clock tree, with a leaf buffer of their own on the input net of the nearest 1.0 leaf buffer, and removes the gates of the read-data and error select that the new logic replaces, with their repair buffers and antenna diodes."

# Size of the change, from its trials: 443 cells added with the new
# registers on one leaf buffer, none moved, 1,202 nets routed again, most of
# them neighbours that the router ripped up. A run that needs far more has
# changed more than the register.
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
