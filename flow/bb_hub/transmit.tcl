# Transmit lanes from the partition pins to the die pins

source [file join [file dirname [info script]] ../common/query.tcl]
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster $::env(HUB_LANE_CELL)]
if { $lane_master eq "NULL" } {
  utl::error FLW 30 "no master $::env(HUB_LANE_CELL)"
}

# Give every lane and forwarded clock of a board one buffer of one size, at
# one distance from its die pin, and keep repairs off them. The lanes must
# switch within 50 ps of their tx_fclk edge at the die pin, so the top adds
# no skew of its own between them.
set lanes 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^tx_(d|frame|fclk)\[} [$bterm getName]] } {
    continue
  }

  # Walk back from the die pin to the partition pin through repeaters
  set port_net [$bterm getNet]
  set net $port_net
  set repeaters {}
  set inversions 0
  while { 1 } {
    lassign [net_driver $net] kind driver
    if { $kind ne "cell" } {
      utl::error FLW 31 "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] eq "bb_port" } {
      set source_net $net
      break
    }
    if { ![is_repeater $inst] || [llength $repeaters] > 8 } {
      utl::error FLW 32 "[$bterm getName] reaches [$inst getName] before a partition pin"
    }
    if { [string match INV* [[$inst getMaster] getName]] } {
      incr inversions
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] ni $repeaters && $net ne $port_net } {
        utl::error FLW 33 "[$bterm getName] shares [$net getName] with [[$iterm getInst] getName]"
      }
    }
    lappend repeaters $inst
    set net [input_net $inst A]
  }
  if { $inversions % 2 } {
    utl::error FLW 34 "[$bterm getName] passes an odd number of inverters"
  }

  # Replace the repeaters with one lane buffer beside the die pin
  foreach inst $repeaters {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    if { $output ne $port_net && $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
  }
  set buffer [odb::dbInst_create $block $lane_master "lane_buffer_[string map {[ _ ] {}} [$bterm getName]]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  lassign [pin_center $bterm] pin_x pin_y
  set core [$block getCoreArea]
  set offset [expr {round($::env(HUB_LANE_OFFSET) * [$block getDbUnitsPerMicron])}]
  if { $pin_x < ([$core xMin] + [$core xMax]) / 2 } {
    set x [expr {[$core xMin] + $offset}]
  } else {
    set x [expr {[$core xMax] - $offset - [$lane_master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  foreach object [list $buffer $source_net $port_net] {
    $object setDoNotTouch true
  }
  incr lanes
}
puts "Transmit lanes: $lanes die pins, each behind one $::env(HUB_LANE_CELL)"
