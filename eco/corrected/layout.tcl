# Corrected word count ECO on the released partition

source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
set results $::env(RESULTS_DIR)
set report_file [open $::env(REPORTS_DIR)/6_0_functional_eco.rpt w]

proc note { line } {
  puts $line
  puts $::report_file $line
  flush $::report_file
}

# Load the released routed database with both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(ECO_QUERY)
source $::env(ECO_UNIT)
source $::env(ECO_SETTINGS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Report timing of the released design
# The parasitics come from the released SPEF of each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF_[string toupper $corner])
}
proc report_slack { label } {
  foreach corner $::env(CORNERS) {
    foreach {check name} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
          set end [get_full_name [get_property $path endpoint]]
        }
      }
      if { $worst eq "" } {
        error "no $name path at $corner"
      }
      note [format "%-8s %-5s %-4s worst %7.1f ps at %s" $label $name $corner $worst $end]
    }
  }
}
report_slack released

# Record every cell and the pins of every net
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets [$net getName] [net_pins $net]
  }
}
remove_fillers
global_route -start_incremental

# Find the released registers by name, without their synthesis suffix
# The database keeps brackets in names escaped.
proc odb_name { name } {
  string map {[ \\[ ] \\]} $name
}
set registers [dict create]
foreach inst [$block getInsts] {
  if { [is_flop $inst] } {
    dict set registers [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "no register $name in the released partition"
  }
  return [dict get $::registers $name]
}

# Create the unit's cells and nets under its path
set unit_nets [dict create]
proc unit_net { name } {
  if { ![dict exists $::unit_nets $name] } {
    dict set ::unit_nets $name [odb::dbNet_create $::block [odb_name "$::unit_path/$name"]]
  }
  return [dict get $::unit_nets $name]
}
set port_bits [dict create]
foreach entry $unit_ports {
  dict set port_bits [lindex $entry 0] [lindex $entry 1]
}
set added {}
set unit_flops {}
foreach entry $unit_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [odb_name "$unit_path/$name"]]
  lappend added $inst
  if { [is_flop $inst] } {
    lappend unit_flops $inst
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [unit_net $net]
  }
}
note "ECO: unit of [llength $added] cells, [llength $unit_flops] flops, under $unit_path"

# Anchor each unit port at the register that it joins
set anchors [dict create]
foreach {port name} $unit_registers {
  dict set anchors $port [register $name]
}
foreach {input output name} $unit_spliced {
  dict set anchors $input [register $name]
  dict set anchors $output [register $name]
}
dict for {port kind} $port_bits {
  if { $port ne $unit_clock && ![dict exists $anchors $port] } {
    error "unit port $port is joined to nothing"
  }
}

# Place each cell at the mean of what it connects to
# Registers hold their places, and the unit's cells move towards them in
# turn, which puts each part beside the logic that it joins.
proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [expr {double($x)}] [expr {double($y)}]]
}
set position [dict create]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
foreach inst $added {
  dict set position [$inst getName] $centre
}
for { set round 0 } { $round < 40 } { incr round } {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" } {
        continue
      }
      set port [string map {\\ ""} [string range [$net getName] [expr {[string length $unit_path] + 1}] end]]
      if { [dict exists $anchors $port] } {
        lassign [location [dict get $anchors $port]] x y
        set sum_x [expr {$sum_x + 4 * $x}]
        set sum_y [expr {$sum_y + 4 * $y}]
        incr count 4
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst && [dict exists $position [$other_inst getName]] } {
          lassign [dict get $position [$other_inst getName]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if { $count > 0 } {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalise the new cells alone
proc legalise { } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise

# Find the mean place of the pins on a unit net
proc sinks_centre { net } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# List the nets that carry a register's value, through buffers and inverters,
# as {net inverted} with inverted = 1 for the complement
proc register_nets { inst } {
  set found {}
  set pending [list [list [input_net $inst QN] 1]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    lappend found [list $net $inverted]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_repeater $cell] || [dict exists $::unit_cell_names [$cell getName]] } {
        continue
      }
      set flip [string match INV* [[$cell getMaster] getName]]
      lappend pending [list [output_net $cell] [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}
set unit_cell_names [dict create]
foreach inst $added {
  dict set unit_cell_names [$inst getName] 1
}

# Move every sink of a unit net to another net and remove the unit net
proc merge_net { from to } {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  odb::dbNet_destroy $from
}

# Join each input to the nearest net with the register's value, or to an
# inverter on the nearest complement where none has it
set inverters 0
foreach {port name} $unit_registers {
  if { ![dict exists $unit_nets $port] } {
    continue
  }
  set net [dict get $unit_nets $port]
  set target [sinks_centre $net]
  set best ""
  set best_complement ""
  foreach entry [register_nets [register $name]] {
    lassign $entry candidate inverted
    lassign [net_driver $candidate] kind driver
    set gap [distance [location [$driver getInst]] $target]
    if { !$inverted && ($best eq "" || $gap < [lindex $best 1]) } {
      set best [list $candidate $gap]
    }
    if { $inverted && ($best_complement eq "" || $gap < [lindex $best_complement 1]) } {
      set best_complement [list $candidate $gap]
    }
  }
  if { $best ne "" } {
    merge_net $net [lindex $best 0]
    dict unset unit_nets $port
    continue
  }
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "$unit_path/eco_input_[incr inverters]"]
  [$inverter findITerm A] connect [lindex $best_complement 0]
  [$inverter findITerm Y] connect $net
  $inverter setLocation [expr {int([lindex $target 0])}] [expr {int([lindex $target 1])}]
  $inverter setPlacementStatus PLACED
  lappend added $inverter
}
note "ECO: $inverters inverters added for inputs that no released net carries"

# Splice the unit into the read data path
foreach {input output name} $unit_spliced {
  set d_pin [[register $name] findITerm D]
  set released [$d_pin getNet]
  merge_net [dict get $unit_nets $input] $released
  $d_pin disconnect
  $d_pin connect [dict get $unit_nets $output]
  dict unset unit_nets $input
}

# Clock each unit flop from the nearest ungated leaf of the register's tree
# A leaf is driven by a buffer whose path to the clock port has no gate.
proc ungated { net } {
  while { 1 } {
    lassign [net_driver $net] kind driver
    if { $kind eq "port" } {
      return 1
    }
    if { $kind ne "cell" } {
      return 0
    }
    set cell [$driver getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]] } {
      return 0
    }
    set net [input_net $cell A]
  }
}
set like [register $unit_clock_like]
set clock_port [lindex [clock_source $like] 0]
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lassign [net_driver $net] kind driver
  if { $kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_flop [$iterm getInst]] } {
      incr sinks
    }
  }
  if { $sinks > 0 && [ungated $net] && [lindex [clock_source [lindex [flops_from_net $net forward 0] 0]] 0] eq $clock_port } {
    lappend leaves [list $net [location [$driver getInst]]]
  }
}
set leaf_use [dict create]
set clock_net [dict get $unit_nets $unit_clock]
foreach iterm [$clock_net getITerms] {
  set flop [$iterm getInst]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net place
    if { [dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= $leaf_sinks_added } {
      continue
    }
    set gap [distance $place [location $flop]]
    if { $best eq "" || $gap < [lindex $best 1] } {
      set best [list $net $gap]
    }
  }
  set leaf [lindex $best 0]
  $iterm disconnect
  $iterm connect $leaf
  dict incr leaf_use [$leaf getName]
}
odb::dbNet_destroy $clock_net
dict unset unit_nets $unit_clock
note "ECO: [llength $unit_flops] flops on [dict size $leaf_use] leaves of $clock_port, at most $leaf_sinks_added a leaf"

# Swap the unit's flops for scan flops and insert them into the chain
# They go ahead of the nearest rising-edge chain flop of the same clock, so
# that the chain keeps its falling-edge flops first.
set scan_flops {}
foreach inst $unit_flops {
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> drive vt] } {
    error "unit flop [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [input_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  lappend scan_flops $scan
}
set sum_x 0.0
set sum_y 0.0
foreach inst $scan_flops {
  lassign [location $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set unit_centre [list [expr {$sum_x / [llength $scan_flops]}] [expr {$sum_y / [llength $scan_flops]}]]
set next ""
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $unit_cell_names [$inst getName]] } {
    continue
  }
  lassign [clock_source $inst] clock inverted
  if { $clock ne $clock_port || $inverted } {
    continue
  }
  set gap [distance [location $inst] $unit_centre]
  if { $next eq "" || $gap < [lindex $next 1] } {
    set next [list $inst $gap]
  }
}
set next [lindex $next 0]
set scan_enable [input_net $next SE]
set previous [input_net $next SI]
foreach inst [snake_order $scan_flops] {
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $previous
  set previous [input_net $inst QN]
}
set si [$next findITerm SI]
$si disconnect
$si connect $previous
note "ECO: [llength $scan_flops] scan flops inserted ahead of [$next getName] in the $clock_port chain"
legalise
check_placement -verbose

# Destroy the wires of every net whose pins changed
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
set added_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $cells [$inst getName]] } {
    incr added_cells
  }
}
note "ECO: $added_cells cells added, $touched nets to route"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_functional_eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_functional_eco_route_drc.rpt -verbose 1]
repair_antennas -iterations 5 -ratio_margin 30
detailed_route {*}$route_args
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check the wiring for rule violations and open nets
set drc_report $::env(REPORTS_DIR)/6_0_functional_eco_drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
  if { [string match "violation type*" $line] } {
    incr violations
  }
}
close $drc
set routed [design_is_routed -verbose]
note "ECO: routing violations $violations, every net routed: [expr {$routed ? "yes" : "no"}]"
if { $violations || !$routed } {
  close $report_file
  write_db $results/6_0_functional_eco_failed.odb
  utl::error FLW 70 "ECO left $violations routing violations or open nets"
}

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_functional_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_0_functional_eco.spef
}
report_slack changed
note "ECO: [expr {[clock seconds] - $start}] s"
close $report_file

# Write the routed database, which the timing repair stage reads
write_db $results/5_route.odb
