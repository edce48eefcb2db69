# Scan chain helpers

source [file join [file dirname [info script]] query.tcl]

# A flop whose D cone reaches a flop of another clock within a few cells is
# taken as the first stage of a synchronizer, which must never end a chain.
# The cone is followed through any cell, since a synchronous reset puts a
# gate in front of a synchronizer's first stage.
proc starts_crossing { inst domain } {
  set pending [list [list [input_net $inst D] 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    lassign [net_driver $net] kind driver
    if { $kind ne "cell" } {
      continue
    }
    set cell [$driver getInst]
    if { [is_flop $cell] } {
      if { [lindex [clock_source $cell] 0] ne $domain } {
        return 1
      }
      continue
    }
    if { $depth >= 4 } {
      continue
    }
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

# Sort flops into row bands, south to north, alternating direction in
# each band to keep the shift wires short
proc snake_order { insts } {
  set band_height 2160
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Scan flops by clock port and edge, as {clock falls inst} entries
proc scan_flops { clocks } {
  set block [ord::get_db_block]
  set flops {}
  set unchained {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![string match SDF* $master_name] } {
      continue
    }
    lassign [clock_source $inst] clock inverted
    if { $clock ni $clocks } {
      lappend unchained "[$inst getName] ($clock)"
      continue
    }
    set falls [expr {[string match SDFL* $master_name] != $inverted}]
    lappend flops [list $clock $falls $inst]
  }
  if { [llength $unchained] } {
    error "scan flops on no chain clock: [join $unchained {, }]"
  }
  return $flops
}

# Move a flop that starts a crossing away from the end of a chain
proc end_off_crossing { chain clock } {
  for { set index [expr {[llength $chain] - 1}] } { $index >= 0 } { incr index -1 } {
    if { ![starts_crossing [lindex $chain $index] $clock] } {
      break
    }
  }
  if { $index < 0 } {
    error "every flop on $clock starts a crossing"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# A buffer inside the core beside a port, between two nets, kept through
# repair, which would otherwise take it out as a buffer with a single load
proc port_buffer { bterm name input output } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  lassign [pin_center $bterm] pin_x pin_y
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - $pin_y % 270, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch true
  return $buffer
}

# Buffered net of a scan input port
proc scan_input_net { index } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  port_buffer $scan_in "scan_in_buffer_$index" $port_net $net
  return $net
}

# Remove a net that nothing reads, with the cells that drive it and, in turn,
# whatever only those cells read (tie cells and port buffers)
proc sweep_net { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net } {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] ne "NULL" } {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep_net $input
  }
}

# Take a port off its net, and sweep the net if nothing is left on it
proc release_port { bterm } {
  set old_net [$bterm getNet]
  $bterm disconnect
  sweep_net $old_net
}

# Link each SI to the QN of the flop before it, from a net, and return the
# last QN net
proc link_chain { previous chain } {
  set block [ord::get_db_block]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_shift_[$inst getId]"]
      $qn connect $previous
    }
  }
  return $previous
}

# Drive a scan output port from a net
proc drive_scan_output { index net } {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  release_port $scan_out
  $scan_out connect $net
}

# Drive a scan output port through a buffer beside it
proc drive_buffered_scan_output { index net } {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  release_port $scan_out
  set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  $scan_out connect $port_net
  port_buffer $scan_out "scan_out_buffer_$index" $net $port_net
}

# Move an instance pin to another net, and sweep the net that it leaves
proc move_input { iterm net } {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  sweep_net $old_net
}
