# Added unit of the corrected word count

# The unit joins a routed layout, where only resizing can repair its paths,
# and its flops take the nearest clock leaves, up to 30 ps apart. At the
# core's 1000 ps its counter came out 231 ps short after routing, so it is
# synthesized for 750 ps.
create_clock -name core_clk -period 750 [get_ports clk]

# Inputs come from registers of the partition, and the read data output
# passes into the read data register beside the other reads
set_input_delay -clock core_clk 80 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock core_clk 600 [all_outputs]
