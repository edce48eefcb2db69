# Port partition sign-off

include = ["signoff/bb_port.limits.toml", "signoff/bb_port_common.toml"]
design = "designs/bb_port.json"

# The layout's work folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/bb_port/flow"

[files]
synth = "build/bb_port/synth/bb_port.v"
def = "$layout/results/asap7/bb_port/base/6_final.def"
gds = "$layout/results/asap7/bb_port/base/6_final.gds"

# Targets of release 1.2 (Specification, Release 1.2)
[[goal]]
figure = "power_mw"
max = 7.28

# Power, and the drop that follows from it, are judged on the sustained
# traffic of the workload run (+test=workload +seed=1), one round per board
# every 16 core cycles with all eight boards active. The run announces the
# traffic at 6,145.75 ns and every board starts 40 to 54 ns after that (its
# side's stagger of up to 12 ns and the next edge of its clock), so all eight
# send back to back from 6,200 ns until the first board's last round ends, 61
# packets of at least 16 ns after its start (after 7,161 ns). The window
# leaves out the bring-up (table and network loads over the APB, idle links)
# and the first rounds, which the bench also skips before measuring.
[power]
from_ns = 6300
to_ns = 7150
