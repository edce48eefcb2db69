# Hub top level, flow constraints

# Create core_clk
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Create apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Create rx_fclk_0 to rx_fclk_7
for {set port 0} {$port < 8} {incr port} {
    create_clock -name rx_fclk_$port -period 2000 [get_ports "rx_fclk\[$port\]"]
}

# Create tx_fclk_0 to tx_fclk_7
# Each is core_clk divided by two in its partition.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name tx_fclk_$port -source [get_ports core_clk] -divide_by 2 [get_ports "tx_fclk\[$port\]"]
}
set_clock_uncertainty -setup 30 [get_clocks {rx_fclk_* tx_fclk_*}]
set_clock_uncertainty -hold 8 [get_clocks {rx_fclk_* tx_fclk_*}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the banks further
# The banks have a typical view only, so their own delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Set drivers and loads
# Every die pin is driven and loaded as by a neighbour on the board-side
# interconnect of this kit, which has no pad cells.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Time the receive lanes
# Data is valid 200 ps either side of each rx_fclk edge at the pin.
for {set port 0} {$port < 8} {incr port} {
    set lanes [get_ports [list "rx_d\[[expr {8 * $port + 7}]:[expr {8 * $port}]\]" "rx_frame\[$port\]"]]
    set_input_delay -clock rx_fclk_$port -max 800 $lanes
    set_input_delay -clock rx_fclk_$port -min 200 $lanes
    set_input_delay -clock rx_fclk_$port -clock_fall -max 800 -add_delay $lanes
    set_input_delay -clock rx_fclk_$port -clock_fall -min 200 -add_delay $lanes
}

# Time the transmit lanes
# Every lane switches within 50 ps of its tx_fclk edge at the pin.
for {set port 0} {$port < 8} {incr port} {
    set lanes [get_ports [list "tx_d\[[expr {8 * $port + 7}]:[expr {8 * $port}]\]" "tx_frame\[$port\]"]]
    set_output_delay -clock tx_fclk_$port -max -50 $lanes
    set_output_delay -clock tx_fclk_$port -min 50 $lanes
    set_output_delay -clock tx_fclk_$port -clock_fall -max -50 -add_delay $lanes
    set_output_delay -clock tx_fclk_$port -clock_fall -min 50 -add_delay $lanes
    # A lane bit and its tx_fclk edge leave on the same core_clk edge, so both
    # checks are made on that edge. Setup is then a core period tighter than by
    # default, and hold stays on the edge it has by default.
    set_multicycle_path 0 -setup -start -from [get_clocks core_clk] -to $lanes
    set_multicycle_path -1 -hold -start -from [get_clocks core_clk] -to $lanes
}

# Budget the APB pins
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Budget the log stream
set_input_delay {*}$core_outside -max 550 [get_ports log_ready]
set_input_delay {*}$core_outside -min 0 [get_ports log_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {log_valid log_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {log_valid log_data[*]}]

# Time the test pins and chains
# scan_en and test_mode are left free here, so that shift paths get hold repair
# and the flops behind clock gates are timed. Chain 2i is port i's core_clk
# chain, 2i+1 its receive chain, 16 to 18 the top's core_clk flops and 19 its
# apb_clk flops.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 19} {
        set clock apb_clk
    } elseif {$chain >= 16 || $chain % 2 == 0} {
        set clock core_clk
    } else {
        set clock rx_fclk_[expr {$chain / 2}]
    }
    set_input_delay {*}[at_mean_arrival $clock] -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
}

# Bound scan_en where it is free
# scan_en is 0 in functional use and changes only between shift and capture,
# on the 100 MHz test clocks, where the tester takes 4 ns of each 10 ns period.
# Its setup paths to every scan flop and clock gate, in any domain, are held to
# the other 6 ns, input delay included, instead of one core period. Hold keeps
# its check. The sign-off modes hold scan_en by case analysis, where this
# bound would match no path, so they set test_pins_held and leave it out.
if {![info exists ::test_pins_held] || !$::test_pins_held} {
    set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en]
}

# Bound the chains' die pins where scan_en is free
# The chains shift only on the 100 MHz test clocks, so no core period applies.
# Their paths from scan_in and to scan_out are held to the 6 ns that the tester
# leaves, as scan_en's are. Sign-off times them in shift at 10 ns.
#
# The first flop of each receive chain takes the falling rx_fclk edge, so the
# tester's 4 ns leave the path from that chain's scan_in 1 ns of the 5 ns half
# period. The flow times these heads as sign-off's shift mode does.
if {![info exists ::test_pins_held] || !$::test_pins_held} {
    set others {}
    for {set chain 0} {$chain < 20} {incr chain} {
        if {$chain >= 16 || $chain % 2 == 0} {
            lappend others "scan_in\[$chain\]"
        }
    }
    set_max_delay 6000 -ignore_clock_latency -from [get_ports $others]
    set_max_delay 6000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    for {set port 0} {$port < 8} {incr port} {
        set head [get_ports "scan_in\[[expr {2 * $port + 1}]\]"]
        set_input_delay {*}[at_mean_arrival rx_fclk_$port] -max 4000 $head
        set_max_delay 5000 -ignore_clock_latency -from $head
    }
}

# Bound the resets
# core_rst_n and apb_rst_n are asynchronous and reach only reset synchronizers,
# here and in the partitions, where core_rst_n also forms rx_rst_n. Each path
# is held to one core period and has no hold check.
set resets [get_ports {core_rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Bound the partition receive resets
# rx_rst_n leaves the link reset register in bb_cfg and is asynchronous inside
# each partition. Each path through the partition pin is held to one core
# period and has no hold check. The paths are named by -through, because the
# pin is an endpoint only while the partition is a block, and on the flat die
# they end at the partition's receive reset synchronizer.
set partition_resets [get_pins u_port*/rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -through $partition_resets
set_false_path -hold -through $partition_resets

# Bound the APB crossing
# The request, acknowledge, busy and core-in-reset flags cross through
# synchronizers, and the payloads they guard are held until the far side has
# taken them. Each path is held to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Bound the elastic buffer crossings on the flat die
# Read flat, each partition's Gray pointers, ready flag, receive reset state
# and buffer words cross between rx_fclk_N and core_clk. They get the bound of
# the partition's own constraints, one core period and no hold check. While the
# partitions are blocks, these paths lie inside them and the lines are left
# out, as they would match no path.
if {[llength [get_cells -quiet u_port0/*]]} {
    set receive_clocks [get_clocks rx_fclk_*]
    set_max_delay 1000 -ignore_clock_latency -from $receive_clocks -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $receive_clocks
    set_false_path -hold -from $receive_clocks -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $receive_clocks
}
