# Port partition sign-off settings of every release

[[mode]]
name = "func"
sdc = ["constraints/bb_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bb_port_shift.sdc"]

# The bank model is needed by the hub bench that the partition is tested in
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# Port budgets of the partition
# The top drives each pin from a buffer in its channel and loads it with one.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port outside the board link is registered inside the partition and
# at the top. The top's side of each leg carries the longer wire, across a bank
# column or up to the north region, so it gets 600 ps of the cycle.
[[timing.port]]
name = ["lkq_*", "lkr_*", "cfg_*", "br_*", "log_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The edge channel's port buffers take 10 ps of the die's receive window
[[timing.port]]
name = ["rx_d*", "rx_frame*"]
modes = ["func"]
input_ns = [0.19, 0.81]
both_edges = true
against = "pin"

# and 5 ps of its transmit window
[[timing.port]]
name = ["tx_d*", "tx_frame*"]
modes = ["func"]
output_ns = [0.045, -0.045]
both_edges = true
against = "pin"

# In shift the tester's side gets 4 ns of each 10 ns period. The receive lanes
# are left out of this entry, because every entry that names a port binds it.
[[timing.port]]
name = ["tx_*", "lkq_*", "lkr_*", "cfg_*", "br_*", "log_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester holds the receive lanes for the functional 190 ps after the edge
# at the pin, so that no hold buffer is spent from the receive window
[[timing.port]]
name = ["rx_d*", "rx_frame*"]
modes = ["shift"]
input_ns = [0.19, 4.0]
against = "pin"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches both chains, which the RTL leaves open"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
reason = "the die's core reset and the receive reset are asserted at any time, and each reaches only two-stage reset synchronizers"

# Elastic buffer
[[crossing]]
scheme = "qualified"
from = ["u_elastic.entry*"]
reason = "buffer words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray*", "u_elastic.read_gray*", "u_elastic.core_ready*", "u_rx_reset.hold_n*"]
reason = "Gray write and read pointers, the core side's ready flag and the receive reset state, each through a two-stage synchronizer"

# Structure
[[allow]]
what = "constant_output"
names = ["log_data[0]", "log_data[1]", "log_data[61]", "log_data[62]", "log_data[63]"]
reason = "record bits 1 and 0 are zero by the record format, and bits 63 to 61 carry the port number, which the top writes in because the eight partitions share one netlist"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register has bits 31 and 30: a network word holds six 5-bit taps and the control register three bits"
