# Hub top-level sign-off settings of every release

[[mode]]
name = "func"
sdc = ["constraints/bb_hub_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bb_hub_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# Die pins are driven and loaded as by a neighbour on the board
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test pins and chains, which no board budget covers
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the tester's side gets 4 ns of each 10 ns period. The receive lanes
# are left out of this entry, because every entry that names a port binds it.
[[timing.port]]
name = ["tx_*", "apb_p*", "log_*", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester holds the receive lanes for the board's 200 ps after the edge, so
# that no hold buffer is spent from the receive window
[[timing.port]]
name = ["rx_d*", "rx_frame*"]
modes = ["shift"]
input_ns = [0.2, 4.0]

# Resets
# The partitions' reset pins each feed a reset synchronizer inside the
# partition, which the partition's own crossings check judges. This entry comes
# first, so that it takes the crossings into those pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "u_cfg.link_reset"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "core_rst_n and the LINK_RESET bits reach only the partitions' reset pins, behind each of which the partition holds its own reset synchronizer; a receive reset pin is the AND of core_rst_n and the inverted LINK_RESET bit, so it asserts with either and releases only through the synchronizer on the receive clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "both reset pins may be asserted at any time, and each reaches only two-stage reset synchronizers"

# APB handshake into core_clk and back
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write*", "u_apb.request_addr*", "u_apb.request_wdata*", "u_apb.answer_error*", "u_apb.answer_rdata*"]
reason = "payloads held from before the request or acknowledge flag is raised until the far side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*", "u_apb.ack$*", "u_apb.busy$*", "u_apb.core_in_reset$*"]
reason = "four-phase request and acknowledge flags, and the core-in-reset flag, each through a two-stage synchronizer"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops, stitches the top's chains and wires the partitions' chains to the die pins, which the RTL leaves open; the partitions' scan inputs are held at 0 as the RTL ties them, which the partition's own equivalence check, with scan_en at 0, shows to change nothing"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "every register is a 32-bit word, so the two low address bits carry nothing, and a transfer starts on apb_psel alone, so that one whose setup phase fell in reset still ends"

# Record bits 1 and 0 are tied to zero inside the partition, so its timing
# view gives them no clock
[[crossing]]
scheme = "static"
from = ["u_port*.log_data"]
to = ["u_logmerge.g_port[*].u_stage.out_data", "u_logmerge.g_port[*].u_stage.skid_data"]
reason = "log_data bits 1 and 0 of every partition are constant zero by the record format, which the partition's structure check allows"

# The die's scan inputs in func, where they are false paths
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan_in reaches the partitions' chains only while scan_en is 1; func holds scan_en at 0, and the equivalence check proves with it at 0 that scan_in reaches nothing"
