# Hub top level, functional mode

# Mark the test pins as held
# The flow constraints then leave out the scan_en bound, which needs scan_en free.
set test_pins_held 1
source constraints/bb_hub.sdc

# Hold the test pins off
# scan_en and test_mode are 0 in functional use, which leaves every clock gate
# to its enable and every bank to its allocator.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Leave the chains' die pins untimed
# scan_en at 0 selects every flop's D over its SI, so scan_in reaches no flop
# and scan_out carries no functional data. The partitions' timing views carry
# their chain arcs without that condition, so the paths from scan_in and to
# scan_out are false here. The equivalence check of the final netlist holds
# scan_en at 0 against the RTL, in which scan_in is unread, and so proves that
# scan_in reaches nothing. Shift times both at 10 ns.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
