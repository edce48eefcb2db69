# Transmit leaf and output chains

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] ../common/query.tcl]

# Cells from a port back to its flop, port side first
proc output_chain { bterm } {
  set chain {}
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    lassign [net_driver $net] kind driver
    if { $kind ne "cell" } {
      error "[$bterm getName] is not driven by a cell"
    }
    set inst [$driver getInst]
    lappend chain $inst
    if { [is_flop $inst] } {
      return $chain
    }
    if { ![is_repeater $inst] || [llength $chain] > 4 } {
      error "[$bterm getName] reaches [$inst getName] before a flop"
    }
    set net [input_net $inst A]
  }
  error "[$bterm getName] has no driver"
}

proc swap_master { inst name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "no master $name"
  }
  if { [[$inst getMaster] getName] ne $name } {
    $inst swapMaster $master
  }
}

# Collect the lane chains and the forwarded clock chain
set lanes {}
foreach bterm [$block getBTerms] {
  if { [regexp {^tx_(d\[|frame$)} [$bterm getName]] } {
    lappend lanes $bterm
  }
}
set clock_chain [output_chain [$block findBTerm tx_fclk]]
set divider [lindex $clock_chain end]
if { [llength $clock_chain] != 4 } {
  error "tx_fclk chain has [llength $clock_chain] cells, expected port buffer, divider buffer, inverter, flop"
}

# Hang every launch flop on the divider's leaf
set leaf [input_net $divider CLK]
set moved 0
foreach bterm $lanes {
  set chain [output_chain $bterm]
  if { [llength $chain] != 3 } {
    error "[$bterm getName] chain has [llength $chain] cells, expected port buffer, inverter, flop"
  }
  set clock_pin [[lindex $chain end] findITerm CLK]
  if { [$clock_pin getNet] ne $leaf } {
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr moved
  }
}
lassign [net_driver $leaf] kind leaf_driver
puts "Transmit leaf [$leaf getName]: [llength [$leaf getITerms]] pins, $moved launch flops moved onto it"

# Move the other loads of each flop, the next scan flop and the divider's
# own feedback, behind a buffer, so that hold repair can still reach them
foreach bterm [concat $lanes [list [$block findBTerm tx_fclk]]] {
  set chain [output_chain $bterm]
  set flop [lindex $chain end]
  set flop_net [output_net $flop]
  set side_loads {}
  foreach iterm [$flop_net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne [lindex $chain end-1] } {
      lappend side_loads $iterm
    }
  }
  if { [llength $side_loads] } {
    set side_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "transmit_side_buffer_[$flop getId]"]
    set side_net [odb::dbNet_create $block "transmit_side_net_[$flop getId]"]
    foreach iterm $side_loads {
      $iterm disconnect
      $iterm connect $side_net
    }
    [$side_buffer findITerm A] connect $flop_net
    [$side_buffer findITerm Y] connect $side_net
    $side_buffer setLocation {*}[$flop getLocation]
    $side_buffer setPlacementStatus PLACED
  }
}

# Size the lanes and the clock from LVT cells, and keep the repairs off
# them, flop outputs included. Hold repair with both corners loaded gives
# the divided clock the slow latency at the fast corner too, and would pad
# the lanes. The lane cells are sized so that the data sits in the middle
# of the window at SS, which with 5% derates on both chains is under 10 ps
# wide. Same-sized cells on both chains put the data 17 ps early at SS.
set flop_master SDFHx1_ASAP7_75t_L
set lane_masters {INVxp67_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_masters {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach bterm [concat $lanes [list [$block findBTerm tx_fclk]]] {
  set chain [output_chain $bterm]
  set masters [expr {[llength $chain] == 4 ? $clock_masters : $lane_masters}]
  foreach inst [lreverse [lrange $chain 0 end-1]] master $masters {
    swap_master $inst $master
  }
  swap_master [lindex $chain end] $flop_master
  foreach inst $chain {
    $inst setDoNotTouch 1
    [output_net $inst] setDoNotTouch 1
  }
  puts [format "  %-12s %s" [$bterm getName] [join [lmap inst [lreverse $chain] { [$inst getMaster] getName }] " > "]]
}
global_connect
