# Hub ECO settings

# Leave the transmit lanes at the die pins out
# Their edge buffers are held against repair, and the flat timing check judges
# the lanes against tx_fclk, so their checks at the die pins are left to it.
set_false_path -to [get_ports {tx_d[*] tx_frame[*] tx_fclk[*]}]

# Speed up the north taps of the trunk
# The north branch runs partly on M5, where the M7 tracks at the die centre are
# taken, and reaches the north partition pins about 14 ps after the south ones
# at SS, past the 250 ps budget. SLVT taps of the same footprint take part of
# that back on the routed wires. The sub-root and mid-height buffers stay LVT,
# because they also drive the north registers, which are the die's earliest sinks.
source [file join [file dirname [info script]] ../common/clock_vt.tcl]
foreach name {clk_tap_0 clk_tap_1} {
  set tap [[ord::get_db_block] findInst $name]
  $tap setDoNotTouch 0
  incr ::eco_edits [swap_flavor $tap SL]
  $tap setDoNotTouch 1
}
puts "ECO settings: $::eco_edits trunk taps to SLVT"
