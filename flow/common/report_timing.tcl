# Stage timing at one corner

set stage $::env(CHECK_STAGE)
set corner $::env(TIMING_CORNER)
set built [expr {[string index $stage 0] >= 4}]

# Load one corner's libraries, so that generated clocks keep their own corner's latency
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built $built
read_sdc $::env(SDC_FILE)
if { [info exists ::env(LAYER_PARASITICS_FILE)] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { $built } {
  set_propagated_clock [all_clocks]
}

# Estimate or extract wires for the stage
if { [string match 5_1* $stage] } {
  estimate_parasitics -global_routing
} elseif { [regexp {^(5_route|5_2|5_3|6_)} $stage] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Read the extracted wires back, since the timer sees them only as SPEF
  set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing_$corner.rpt
puts "Writing $report"

# Totals
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Worst endpoints of each path group
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report

# Worst data inputs of registers, leaving out scan enables
set data_pins [get_pins -hierarchical -filter "name == D"]
report_checks -to $data_pins -path_delay max -group_path_count 10 -format end -digits 1 >> $report

# Worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# Board link lanes: setup and hold slack of each pin
set lanes {}
foreach port [get_ports {tx_d[*] tx_frame rx_d[*] rx_frame}] {
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  lappend lanes [format "lane %-10s setup %7.1f  hold %7.1f" $name $setup $hold]
}

# Clock insertion and skew
if { $built } {
  report_clock_latency -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
}
foreach line $lanes {
  puts $line
}
set file [open $report a]
puts $file [join $lanes "\n"]
close $file

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if { $built } {
  report_clock_latency -digits 1
}
