# Hub top-level sign-off

include = ["signoff/bb_hub.limits.toml", "signoff/bb_hub_common.toml", "flow/bb_hub/power_sources.toml"]
design = "designs/bb_hub.json"

# Power, and the drop that follows from it, are judged on the sustained
# traffic of the workload run (+test=workload +seed=1), as in the partition's
# configuration, whose comment gives the times.
[power]
from_ns = 6300
to_ns = 7150

[files]
synth = "build/bb_hub/synth/bb_hub.v"
def = "build/bb_hub/flow/results/asap7/bb_hub/base/6_final.def"
gds = "build/bb_hub/flow/results/asap7/bb_hub/base/6_final.gds"

# The partition, hardened once and placed eight times
[[macro]]
name = "bb_port"
lef = "build/bb_port/flow/views/bb_port.lef"
gds = "build/bb_port/flow/results/asap7/bb_port/base/6_final.gds"
lib = { slow = "build/bb_port/flow/views/bb_port_ss.lib", typical = "build/bb_port/flow/views/bb_port_tt.lib", fast = "build/bb_port/flow/views/bb_port_ff.lib" }

# Target of release 1.2 (Specification, Release 1.2); the top's own power is
# held by make check-power-targets, which reads both levels' runs
[[goal]]
figure = "power_mw"
max = 118.0
