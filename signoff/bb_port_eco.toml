# Port partition sign-off, release 1.1

include = ["signoff/bb_port.limits.toml", "signoff/bb_port_common.toml"]
design = "build/eco/tree/bb_port.json"

[files]
synth = "build/eco/synth/bb_port.v"
def = "build/eco/bb_port/flow/results/asap7/bb_port/base/6_final.def"
gds = "build/eco/bb_port/flow/results/asap7/bb_port/base/6_final.gds"

# The ECO changes the content of the released partition, never its outline,
# pins or the places of its cells
[frozen]
start = "build/bb_port/flow/results/asap7/bb_port/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the corrected word count to the routed partition of release 1.0"

# Bounds of the change, derived in the ECO's run record
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
