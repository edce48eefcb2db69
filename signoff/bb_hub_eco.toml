# Hub top-level sign-off, release 1.1

include = ["signoff/bb_hub.limits.toml", "signoff/bb_hub_common.toml", "flow/bb_hub/power_sources.toml"]
design = "build/eco/tree/bb_hub.json"

[files]
synth = "build/bb_hub/synth/bb_hub.v"
def = "build/eco/bb_hub/flow/results/asap7/bb_hub/base/6_final.def"
gds = "build/eco/bb_hub/flow/results/asap7/bb_hub/base/6_final.gds"

# The partition of release 1.1, judged by its own run
[[macro]]
name = "bb_port"
lef = "build/eco/bb_port/flow/views/bb_port.lef"
gds = "build/eco/bb_port/flow/results/asap7/bb_port/base/6_final.gds"
lib = { slow = "build/eco/bb_port/flow/views/bb_port_ss.lib", typical = "build/eco/bb_port/flow/views/bb_port_tt.lib", fast = "build/eco/bb_port/flow/views/bb_port_ff.lib" }
report = "build/signoff/bb_port_eco/report.json"

# Only the partition's content changes: the top keeps its own netlist,
# placement, clock tree, pins and outline from release 1.0. The check refuses
# a start layout equal to the final one, which the top's is, so it starts
# from the released netlist, and make eco-checks compares the two DEFs byte
# for byte (check-top-unchanged) for placement, pins, outline and wires.
[frozen]
start = "build/bb_hub/flow/results/asap7/bb_hub/base/6_final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "release 1.1 changes the content of the partition alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
