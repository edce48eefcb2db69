# Scan chain stitching

source [file join [file dirname [info script]] ../common/scan.tcl]

# Group scan flops by clock port, falling-edge flops ahead of rising-edge
# flops, so that each bit moves once in a clock cycle
set chain_clocks {core_clk rx_fclk}
foreach clock $chain_clocks {
  set falling($clock) {}
  set rising($clock) {}
}
foreach entry [scan_flops $chain_clocks] {
  lassign $entry clock falls inst
  if { $falls } {
    lappend falling($clock) $inst
  } else {
    lappend rising($clock) $inst
  }
}

# Stitch chain 0 on core_clk and chain 1 on rx_fclk
set chain_index 0
foreach clock $chain_clocks {
  set chain [concat [snake_order $falling($clock)] [snake_order $rising($clock)]]
  if { [llength $chain] == 0 } {
    error "no scan flops on $clock"
  }
  set chain [end_off_crossing $chain $clock]
  set last_net [link_chain [scan_input_net $chain_index] $chain]
  drive_scan_output $chain_index $last_net
  puts "Scan chain $chain_index on $clock: [llength $falling($clock)] falling-edge and\
    [llength $rising($clock)] rising-edge flops, ending at [[lindex $chain end] getName]"
  incr chain_index
}
global_connect
