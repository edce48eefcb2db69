# Die pins by side

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set placed {}

# Put each board link pin level with the partition pin that it feeds
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "bb_port" } {
    continue
  }
  set west [expr {[$inst getOrient] == "R0"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(rx|tx)_(d|frame|fclk)} $pin] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set box [$iterm getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set x [expr {$west ? 0 : $die_w}]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
      lappend placed [$bterm getName]
    }
  }
}

# Put each partition's chain pins in the stack gap below it, after its link pins
# A chain's die pins sit beside the partition that holds it, so that the receive
# chain's head, which takes the falling rx_fclk edge, is reached across the gap
# and the side channel, never across the die.
set pitch 0.384
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "bb_port" } {
    continue
  }
  regexp {u_port(\d+)} [$inst getName] -> port
  set west [expr {[$inst getOrient] == "R0"}]
  set x [expr {$west ? 0 : $die_w}]
  set gap_y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $::hub_stack_gap / 2.0}]
  set names [list "scan_in\[[expr {2 * $port}]\]" "scan_out\[[expr {2 * $port}]\]" \
    "scan_in\[[expr {2 * $port + 1}]\]" "scan_out\[[expr {2 * $port + 1}]\]"]
  set y [expr {$gap_y + 1.5 * $pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    lappend placed $name
    set y [expr {$y - $pitch}]
  }
}

# Spread a group of pins along the north or south edge, centred on x
proc hub_place_row { names edge centre } {
  set block [ord::get_db_block]
  set y [expr {$edge == "north" ? [ord::dbu_to_microns [[$block getDieArea] yMax]] : 0}]
  set pitch 0.384
  set x [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Sort the other pins into the APB and log group (north) and the clock, reset and test group (south)
# Chain 19 holds the apb_clk flops, so its pins join the APB group.
set apb {}
set log {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact $placed $name] >= 0 || [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  switch -regexp -- $name {
    {^apb_|^scan_(in|out)\[19\]$} { lappend apb $name }
    {^log_} { lappend log $name }
    {^(core_clk|core_rst_n|scan_|test_mode)} { lappend south $name }
    default { utl::error FLW 3 "die pin $name has no side in the floorplan" }
  }
}

# Keep apb_clk and core_clk in the middle of their groups
set apb [lsort -dictionary $apb]
set index [lsearch -exact $apb apb_clk]
set apb [linsert [lreplace $apb $index $index] [expr {[llength $apb] / 2}] apb_clk]
set south [lsort -dictionary [lsearch -all -inline -not -exact $south core_clk]]
set south [linsert $south [expr {[llength $south] / 2}] core_clk]

# Place the north group left and right of the centre, the south group on it
set centre [expr {$die_w / 2.0}]
hub_place_row $apb north [expr {$centre - 0.384 * ([llength $apb] + 8) / 2.0}]
hub_place_row $log north [expr {$centre + 0.384 * ([llength $log] + 8) / 2.0}]
hub_place_row $south south $centre
puts "Die pins: [llength $placed] board link, [llength $apb] APB, [llength $log] log, [llength $south] south"
