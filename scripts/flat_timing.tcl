# Flat timing across the hierarchy

source [file join [file dirname [info script]] check_setup.tcl]

set corner [require CHECK_CORNER]
set mode [setting CHECK_MODE func]
load_level bb_hub
puts "Flat timing of bb_hub in $mode at $corner, wires $::check_wires"

# Register to register across the hierarchy, judged
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach delay {max min} check {setup hold} {
  set slacks [group_slacks $delay -from $launch -to $capture]
  if { [dict size $slacks] == 0 } {
    give_up "no $check paths between registers"
  }
  set worst 1e9
  dict for {group slack} $slacks {
    puts [format "  %-40s %8.1f ps" $group $slack]
    set worst [expr {min($worst, $slack)}]
  }
  verdict ${mode}_${check}_$corner [expr {$worst >= 0.0}] \
    [format "worst %s slack %.1f ps between registers over %d clock groups" $check $worst [dict size $slacks]]
  if { $worst < 0.0 } {
    report_checks -path_delay $delay -from $launch -to $capture -group_path_count 3 -endpoint_path_count 1 \
      -format end -digits 1
    report_checks -path_delay $delay -from $launch -to $capture -digits 1
  }
}

# Every path, ports included, for reference. The port budgets here count from
# the edge at the die pin, not from the mean arrival, so these are not judged,
# except for the transmit lanes, which count from their forwarded clock.
foreach delay {max min} check {setup hold} {
  set lanes {}
  dict for {group slack} [group_slacks $delay] {
    puts [format "  all paths %-30s %8.1f ps" $group $slack]
    if { [string match {* tx_fclk_*} $group] } {
      lappend lanes $slack
    }
  }

  # Judge the transmit lanes against their forwarded clocks, flat, so that
  # the tree they share inside the partition is credited as common path
  if { $mode eq "func" } {
    if { [llength $lanes] != 8 } {
      give_up "found [llength $lanes] transmit clock groups for $check, not 8"
    }
    set worst [tcl::mathfunc::min {*}$lanes]
    verdict ${mode}_lanes_${check}_$corner [expr {$worst >= 0.0}] \
      [format "worst transmit lane %s slack %.1f ps against tx_fclk over 8 links" $check $worst]
  }
}

finish flat_timing
