# Port partition limits

kind = "block"
kit = "asap7"

# Twice the planned 25,000 cells
cells = 50000

# Partition share of the 3% static drop
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clocks
[[timing.clock]]
name = "tx_*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "tx_*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 62% utilization
# The synthesized cells with scan flops fill 62% of the core of a 65.232 x
# 131.760 um die.
[[goal]]
figure = "die_area_um2"
max = 8600
