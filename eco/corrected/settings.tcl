# Corrected word count settings

# Path of the added unit in the partition
set unit_path u_regs/u_corrected

# Unit inputs and the registers of the released partition that hold them
set unit_registers {
  rst_n         u_core_reset/hold_n[1]
  counter_clear u_regs/counter_clear
  request       u_regs/request
  request_write u_regs/request_write
}
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend unit_registers "request_addr\[$bit\]" "u_regs/request_addr\[$bit\]"
}
for { set lane 0 } { $lane < 2 } { incr lane } {
  set decoder "u_lookup/g_decode\[$lane\].u_secded"
  lappend unit_registers "result_valid\[$lane\]" $decoder/out_valid
  lappend unit_registers "result_uncorrectable\[$lane\]" $decoder/uncorrectable
  for { set bit 0 } { $bit < 7 } { incr bit } {
    lappend unit_registers "result_syndrome\[[expr {7 * $lane + $bit}]\]" "$decoder/syndrome\[$bit\]"
  }
}

# The unit sits between each read data register's D net and its D pin
set unit_spliced {}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend unit_spliced "read_data_in\[$bit\]" "read_data_out\[$bit\]" "u_regs/cfg_rdata\[$bit\]"
}

# The unit's flops join the ungated core_clk leaves of this register's tree
set unit_clock clk
set unit_clock_like u_regs/counter_clear
set leaf_sinks_added 6
