# Board link lane skew

source [file join [file dirname [info script]] check_setup.tcl]

set top [require CHECK_TOP]
set corner [require CHECK_CORNER]
if { $top ne "bb_hub" } {
  give_up "CHECK_TOP is '$top': the lanes are judged on the flat die, bb_hub with the partitions' netlists"
}
if { [optional_file CHECK_SPEF] eq "" || [optional_file CHECK_PORT_SPEF] eq "" } {
  give_up "the lanes need the extracted wires of both levels, CHECK_SPEF and CHECK_PORT_SPEF"
}
puts "Run: commit [setting LANE_COMMIT unknown], build [setting LANE_BUILD unknown]"
load_level $top

# Budgets of the receive window and the transmit offset, in ps
set rx_early -80.0
set rx_late 120.0
set tx_limit 50.0

# Lanes of each link, by die pin
set links {}
for { set port 0 } { $port < 8 } { incr port } {
  set rx_names {}
  set tx_names {}
  for { set bit [expr {8 * $port}] } { $bit < 8 * $port + 8 } { incr bit } {
    lappend rx_names "rx_d\[$bit\]"
    lappend tx_names "tx_d\[$bit\]"
  }
  lappend rx_names "rx_frame\[$port\]"
  lappend tx_names "tx_frame\[$port\]"
  lappend links [list $port $rx_names rx_fclk_$port $tx_names "tx_fclk\[$port\]" tx_fclk_$port]
}

# Count every figure that cannot be measured, and go on to the next
set missing 0
proc missing_figure { what } {
  incr ::missing
  puts "figure missing  FAIL  $what"
}

# Time the receive lanes from their pins, on the rising edge alone, so that
# each capture flop sees its data delay from the pin
foreach link $links {
  lassign $link port rx_names rx_clock
  foreach name $rx_names {
    set lane [get_ports -quiet $name]
    if { [llength $lane] } {
      set_input_delay -clock $rx_clock 0 $lane
    }
  }
}
nominal_delays
puts "Lane skew of the die at $corner, wires $::check_wires, no derates"

# Early and late arrival of every transition at a pin for one edge of a clock:
# a list of {transition early late}. An edge is ^ or v.
proc edge_arrivals { pin clock edge } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock $edge) r "
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { [string first $head $line] != 0 } {
      continue
    }
    if { ![regexp {^\S+ \S\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late] } {
      continue
    }
    if { $rise_late ne "---" } {
      lappend found [list rise $rise_early $rise_late]
    }
    if { $fall_late ne "---" } {
      lappend found [list fall $fall_early $fall_late]
    }
  }
  return $found
}

# Earliest and latest of arrivals, optionally of one transition alone
proc arrival_span { arrivals { transition "" } } {
  set early {}
  set late {}
  foreach arrival $arrivals {
    lassign $arrival kind early_at late_at
    if { $transition ne "" && $kind ne $transition } {
      continue
    }
    lappend early $early_at
    lappend late $late_at
  }
  if { [llength $early] == 0 } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Spread of data minus clock over every data transition. Early data is taken
# against the early clock and late against late, because without derates the
# two differ only by the timer's min and max pin loads, and both sides share
# the tree up to their own leaf.
proc offset_span { data clock } {
  lassign $clock clock_early clock_late
  set offsets {}
  foreach arrival $data {
    lassign $arrival kind early late
    lappend offsets [expr {$early - $clock_early}] [expr {$late - $clock_late}]
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Flop data pins fed by a net, through buffers, inverters and partition pins
proc capture_pins { net depth } {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [get_property $load is_hierarchical] } {
      set inner [get_nets -quiet [get_full_name $load]]
      if { [llength $inner] } {
        lappend found {*}[capture_pins $inner $depth]
      }
      continue
    }
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if { [regexp {^S?DFF|^SDF} $master] && [get_property $load lib_pin_name] eq "D" } {
      lappend found $load
    } elseif { $depth > 0 && [regexp {^(BUF|INV|HB)} $master] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[capture_pins [get_nets -of_objects $output] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Transition at the clock pin that makes a flop capture
proc capture_transition { cell } {
  expr {[regexp {^(DFFL|SDFL)} [get_property $cell ref_name]] ? "fall" : "rise"}
}

# Receive: pin-to-flop data delay minus the clock's insertion to the flop. The
# edge is the rx_fclk edge at the die pin that the flop captures on.
set rx_low 1e9
set rx_high -1e9
set rx_count 0
foreach link $links {
  lassign $link port rx_names rx_clock
  set half [expr {[get_property [get_clocks $rx_clock] period] / 2.0}]
  foreach name $rx_names {
    set lane [get_ports -quiet $name]
    if { [llength $lane] == 0 } {
      missing_figure "receive $name: no such die pin"
      continue
    }
    set captures [capture_pins [get_nets [get_full_name $lane]] 6]
    if { [llength $captures] == 0 } {
      missing_figure "receive $name: reaches no flop"
      continue
    }
    set spans [dict create]
    foreach data_pin $captures {
      set cell [get_cells -of_objects $data_pin]
      set clock_pin [get_pins [get_full_name $cell]/CLK]
      set data [edge_arrivals $data_pin $rx_clock ^]
      set wanted [capture_transition $cell]
      foreach {edge shift} [list rise 0.0 fall $half] {
        set clock [arrival_span [edge_arrivals $clock_pin $rx_clock [expr {$edge eq "rise" ? "^" : "v"}]] $wanted]
        if { [llength $clock] } {
          break
        }
      }
      if { [llength $data] == 0 || [llength $clock] == 0 } {
        missing_figure "receive $name: no arrival of $rx_clock at [get_full_name $data_pin] or its clock pin"
        continue
      }
      set clock [lmap value $clock { expr {$value - $shift} }]
      lassign [offset_span $data $clock] low high
      if { [dict exists $spans $edge] } {
        lassign [dict get $spans $edge] flops old_low old_high old_data old_clock
        dict set spans $edge [list [expr {$flops + 1}] [expr {min($low, $old_low)}] [expr {max($high, $old_high)}] \
          $old_data $old_clock]
      } else {
        dict set spans $edge [list 1 $low $high [lindex [arrival_span $data] 1] [lindex $clock 1]]
      }
    }
    foreach edge {rise fall} {
      if { ![dict exists $spans $edge] } {
        missing_figure "receive $name: no capture flop on the $edge edge of $rx_clock"
        continue
      }
      lassign [dict get $spans $edge] flops low high data clock
      set margin [expr {min($low - $rx_early, $rx_late - $high)}]
      set rx_low [expr {min($rx_low, $low)}]
      set rx_high [expr {max($rx_high, $high)}]
      incr rx_count
      puts [format "figure receive port %d lane %s edge %s flops %d data %.1f clock %.1f low %.1f high %.1f margin %.1f" \
        $port $name $edge $flops $data $clock $low $high $margin]
    }
  }
}
set rx_expected [expr {8 * 9 * 2}]
verdict receive_lanes [expr {$rx_count == $rx_expected && $rx_low >= $rx_early && $rx_high <= $rx_late}] \
  [format "d from %.1f to %.1f ps over %d of %d lane edges, limits %.0f and +%.0f ps" \
    $rx_low $rx_high $rx_count $rx_expected $rx_early $rx_late]

# Transmit: each lane's switching, both transitions, against its tx_fclk edge
# at the pins. The falling edge comes one core period after the rising one,
# as does the lane change that it frames.
set tx_low 1e9
set tx_high -1e9
set tx_count 0
foreach link $links {
  lassign $link port rx_names rx_clock tx_names tx_pin tx_clock
  set half [expr {[get_property [get_clocks $tx_clock] period] / 2.0}]
  set rise [arrival_span [edge_arrivals [get_ports $tx_pin] $tx_clock ^] rise]
  set fall [arrival_span [edge_arrivals [get_ports $tx_pin] $tx_clock v] fall]
  if { [llength $rise] == 0 || [llength $fall] == 0 } {
    missing_figure "transmit $tx_pin: no edge of $tx_clock at the pin"
    continue
  }
  set fall [lmap value $fall { expr {$value - $half} }]
  foreach name $tx_names {
    set lane [get_ports -quiet $name]
    if { [llength $lane] == 0 } {
      missing_figure "transmit $name: no such die pin"
      continue
    }
    set arrivals [edge_arrivals $lane core_clk ^]
    if { [llength [arrival_span $arrivals rise]] == 0 || [llength [arrival_span $arrivals fall]] == 0 } {
      missing_figure "transmit $name: no rising and falling change launched by core_clk"
      continue
    }
    foreach edge {rise fall} {
      set clock [set $edge]
      lassign [offset_span $arrivals $clock] low high
      set margin [expr {$tx_limit - max(abs($low), abs($high))}]
      set tx_low [expr {min($tx_low, $low)}]
      set tx_high [expr {max($tx_high, $high)}]
      incr tx_count
      puts [format "figure transmit port %d lane %s edge %s data %.1f clock %.1f low %.1f high %.1f margin %.1f" \
        $port $name $edge [lindex [arrival_span $arrivals] 1] [lindex $clock 1] $low $high $margin]
    }
  }
}
set tx_expected [expr {8 * 9 * 2}]
verdict transmit_lanes [expr {$tx_count == $tx_expected && $tx_low >= -$tx_limit && $tx_high <= $tx_limit}] \
  [format "offset from %.1f to %.1f ps over %d of %d lane edges, limit %.0f ps" \
    $tx_low $tx_high $tx_count $tx_expected $tx_limit]

verdict lane_figures [expr {$missing == 0}] "$missing figures missing"
finish lane_skew
