# After the clock tree

# Faster flavors on the core_clk tree, ahead of the transmit leaf, whose
# driver then is SLVT as well
source [file join [file dirname [info script]] ../common/clock_vt.tcl]
speed_up_clock_tree core_clk

# Match the transmit chains on the built tree
source [file join [file dirname [info script]] transmit.tcl]

# Read the constraints again, so that port delays count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(BB_PORT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair both corners and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
