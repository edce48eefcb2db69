# Hub floorplan targets

set failures 0
set passes 0
proc verdict { name passed detail } {
  global failures passes
  puts [format "check %-16s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if { $passed } { incr passes } else { incr failures }
}

source [file join [file dirname [info script]] ../flow/common/query.tcl]

# Read the kit, the blocks and the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram7_2048x39.lef
read_lef $::env(PORT_LEF)
read_def $::env(HUB_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [$die xMax]
set die_h [$die yMax]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $::env(HUB_DEF): die [expr {$die_w / double($dbu)}] x [expr {$die_h / double($dbu)}] um"

# Tell whether a coordinate lies on one of a layer's track patterns
proc on_track { layer coordinate horizontal } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $grid == "NULL" } {
    return 0
  }
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    set offset [expr {$coordinate - $origin}]
    if { $offset >= 0 && $offset % $step == 0 && $offset / $step < $lines } {
      return 1
    }
  }
  return 0
}

# Collect the blocks in index order
set ports {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bb_port { lappend ports [$inst getName] }
    fakeram7_2048x39 { lappend banks [$inst getName] }
  }
}
set ports [lsort -dictionary $ports]
set banks [lsort -dictionary $banks]
verdict blocks [expr {[llength $ports] == 8 && [llength $banks] == 8}] \
  "[llength $ports] partitions, [llength $banks] banks"

# Partitions: 0-3 west in R0 and 4-7 east in MY, north to south, fixed
set wrong {}
set last_y(west) $die_h
set last_y(east) $die_h
foreach name $ports {
  set inst [$block findInst $name]
  set index [lsearch -exact $ports $name]
  set side [expr {$index < 4 ? "west" : "east"}]
  set box [$inst getBBox]
  set west [expr {[$box xMax] < $die_w / 2}]
  if { [$inst getOrient] != [expr {$index < 4 ? "R0" : "MY"}] || $west != ($index < 4)
       || [$box yMax] > $last_y($side) || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend wrong "$name [$inst getOrient] [$inst getPlacementStatus]"
  }
  set last_y($side) [$box yMin]
}
verdict partition_side [expr {[llength $wrong] == 0}] "west R0, east MY, north to south; wrong: $wrong"

# Every signal pin of every partition on a track of its layer
set off_track {}
foreach name $ports {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set fits [on_track $layer [expr {([$box yMin] + [$box yMax]) / 2}] 1]
    } else {
      set fits [on_track $layer [expr {([$box xMin] + [$box xMax]) / 2}] 0]
    }
    if { !$fits } {
      lappend off_track "$name/[[$iterm getMTerm] getName]"
    }
  }
}
verdict partition_track [expr {[llength $off_track] == 0}] \
  "[llength $off_track] pins off track [lrange $off_track 0 4]"

# Banks: columns A and C in MY, B and D in R0, upper bank mirrored about x, west banks 0-3
# Group the banks into columns by their west edges, 5 um apart at most
set columns {}
foreach x [lsort -integer [lmap name $banks {[[$block findInst $name] getBBox] xMin}]] {
  if { [llength $columns] == 0 || $x - [lindex $columns end] > 5 * $dbu } {
    lappend columns $x
  }
}
set wrong {}
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set column -1
  foreach start $columns {
    if { [$box xMin] - $start >= 0 && [$box xMin] - $start <= 5 * $dbu } {
      set column [lsearch -exact $columns $start]
    }
  }
  set upper [expr {[$box yMin] > $die_h / 2}]
  set expected [lindex {{MY R180} {R0 MX} {MY R180} {R0 MX}} $column $upper]
  set index [lsearch -exact $banks $name]
  if { [llength $columns] != 4 || [$inst getOrient] != $expected || ($index < 4) != ($column < 2) } {
    lappend wrong "$name column $column [$inst getOrient]"
  }
}
verdict bank_orient [expr {[llength $wrong] == 0}] "A, C MY/R180; B, D R0/MX; wrong: $wrong"

# Channels: every gap between neighbouring blocks, and from a partition to the die edge, at most 10 um
set limit [expr {10 * $dbu}]
set boxes [lmap name [concat $ports $banks] {[$block findInst $name] getBBox}]
set widest 0
set wide {}
foreach a $boxes name_a [concat $ports $banks] {
  set gap_x ""
  set gap_y ""
  foreach b $boxes {
    if { $a == $b } {
      continue
    }
    if { [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin] && [$b xMin] >= [$a xMax] } {
      set gap [expr {[$b xMin] - [$a xMax]}]
      if { $gap_x == "" || $gap < $gap_x } { set gap_x $gap }
    }
    if { [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin] && [$b yMin] >= [$a yMax] } {
      set gap [expr {[$b yMin] - [$a yMax]}]
      if { $gap_y == "" || $gap < $gap_y } { set gap_y $gap }
    }
  }
  if { [lsearch -exact $ports $name_a] >= 0 } {
    lappend gap_x [expr {min([$a xMin], $die_w - [$a xMax])}]
  }
  foreach gap [concat $gap_x $gap_y] {
    set widest [expr {max($widest, $gap)}]
    if { $gap > $limit } {
      lappend wide "$name_a [expr {$gap / double($dbu)}]"
    }
  }
}
verdict channels [expr {[llength $wide] == 0}] \
  "widest [expr {$widest / double($dbu)}] um; over 10 um: $wide"

# Die pins: board i and its chains on its side in board order, APB, log and chain 19 north,
# clock, reset and the top's other test pins south
set wrong {}
set board_y {}
set scan_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin == "" || [$bpin getPlacementStatus] == "NONE" } {
    lappend wrong "$name unplaced"
    continue
  }
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $die_w ? "east" :
                  [$box yMin] == 0 ? "south" : [$box yMax] == $die_h ? "north" : "inside"}]
  if { [regexp {^(rx|tx)_(d|frame|fclk)\[(\d+)\]$} $name -> dir kind bit] } {
    set board [expr {$kind == "d" ? $bit / 8 : $bit}]
    set expected [expr {$board < 4 ? "west" : "east"}]
    dict lappend board_y $board $y
  } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> dir chain] && $chain < 16 } {
    set board [expr {$chain / 2}]
    set expected [expr {$board < 4 ? "west" : "east"}]
    dict lappend scan_y $board $y
  } elseif { [regexp {^(apb_|log_)} $name] || $name in {scan_in[19] scan_out[19]} } {
    set expected north
  } elseif { [regexp {^(core_clk|core_rst_n|scan_|test_mode)} $name] } {
    set expected south
  } else {
    set expected "a side"
  }
  if { $edge != $expected } {
    lappend wrong "$name $edge"
  }
  if { $name == "core_clk" && abs($x - $die_w / 2) > 10 * $dbu } {
    lappend wrong "core_clk off centre"
  }
}
for {set board 0} {$board < 8} {incr board} {
  if { $board % 4 != 3 && [dict exists $board_y $board] && [dict exists $board_y [expr {$board + 1}]]
       && [tcl::mathfunc::min {*}[dict get $board_y $board]] < [tcl::mathfunc::max {*}[dict get $board_y [expr {$board + 1}]]] } {
    lappend wrong "board $board not north of board [expr {$board + 1}]"
  }
}

# Each partition's chain pins lie below its link pins and above the next partition's
for {set board 0} {$board < 8} {incr board} {
  if { ![dict exists $scan_y $board] || [llength [dict get $scan_y $board]] != 4 } {
    lappend wrong "board $board has not four chain pins on its side"
    continue
  }
  set top [tcl::mathfunc::max {*}[dict get $scan_y $board]]
  set bottom [tcl::mathfunc::min {*}[dict get $scan_y $board]]
  if { ![dict exists $board_y $board] || $top > [tcl::mathfunc::min {*}[dict get $board_y $board]] } {
    lappend wrong "board $board chain pins not below its link pins"
  }
  if { $board % 4 != 3 && [dict exists $board_y [expr {$board + 1}]]
       && $bottom < [tcl::mathfunc::max {*}[dict get $board_y [expr {$board + 1}]]] } {
    lappend wrong "board $board chain pins not above board [expr {$board + 1}]"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0 && [dict size $board_y] == 8}] \
  "[dict size $board_y] boards placed; wrong: [lrange $wrong 0 5]"

# Scan flops of the top swapped, only flops with asynchronous resets left plain
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name] } {
    lappend plain "[$inst getName] $master_name"
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops left [lrange $plain 0 5]"

# Shift targets of a net through repeaters: scan_out ports, SI pins and partition scan inputs
proc shift_targets { net depth } {
  set targets {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend targets [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" } {
      lappend targets [list flop $inst]
    } elseif { [[$inst getMaster] getName] eq "bb_port" && [regexp {^scan_in\[([01])\]$} $pin -> chain] } {
      lappend targets [list partition [list $inst $chain]]
    } elseif { $depth > 0 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          lappend targets {*}[shift_targets [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $targets
}

# Follow each chain from scan_in to scan_out
# Chain 2i passes through port i's core_clk chain and 2i+1 through its
# receive chain. Chains 16 to 18 hold the top's core_clk flops and 19 its
# apb_clk flops, one clock to a chain.
set chained 0
set chain_faults {}
for { set chain 0 } { $chain < 20 } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    lappend chain_faults "chain $chain has no scan_in net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set through {}
  set end ""
  while { $length <= [llength $scan_flops] } {
    set targets [shift_targets $net 64]
    if { [llength $targets] != 1 } {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $targets 0] kind target
    if { $kind eq "port" } {
      set end $target
      break
    }
    if { $kind eq "partition" } {
      lassign $target inst port_chain
      lappend through "[$inst getName]/$port_chain"
      set net [[$inst findITerm "scan_out\[$port_chain\]"] getNet]
    } else {
      incr length
      lappend clocks [lindex [clock_source $target] 0]
      set net [[$target findITerm QN] getNet]
    }
    if { $net eq "NULL" } {
      lappend chain_faults "chain $chain stops after $length flops"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if { $chain < 16 } {
    set expected [list "u_port[expr {$chain / 2}]/[expr {$chain % 2}]"]
    set ok [expr {$through eq $expected && $length == 0}]
  } else {
    set ok [expr {[llength $through] == 0 && $length > 0
                  && $clocks eq [expr {$chain == 19 ? "apb_clk" : "core_clk"}]}]
  }
  if { !$ok || $end ne "scan_out\[$chain\]" } {
    lappend chain_faults "chain $chain runs through '$through' with $length flops on '$clocks' to '$end'"
  }
  puts "  chain $chain: $length top flops on '$clocks' through '$through' to $end"
  incr chained $length
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $chained == [llength $scan_flops]}] \
  "$chained of [llength $scan_flops] top scan flops on chains, partition chains wired; [join [lrange $chain_faults 0 5] {, }]"

# Layers: no pin, strap or wire above M7, and the flow routes no higher
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}

# Read routed signal wires from the DEF text, since the database gives no layer by wire segment
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $top_level } {
    lappend above [$layer getName]
  }
}
set stream [open $::env(HUB_DEF)]
set in_nets 0
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*NETS\s} $line] } {
    set in_nets 1
  } elseif { [regexp {^\s*END NETS} $line] } {
    set in_nets 0
  } elseif { $in_nets && [regexp {(ROUTED|NEW|FIXED|COVER)\s+(\S+)\s} $line -> kind layer]
             && [lsearch -exact $above $layer] >= 0 } {
    lappend high "net wire $layer"
  }
}
close $stream
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high "[$bterm getName] pin"
      }
    }
  }
}
set config [read [open $::env(HUB_CONFIG)]]
set settings_ok [regexp -line {^export MAX_ROUTING_LAYER = M([1-7])$} $config]
verdict layers [expr {[llength [lsort -unique $high]] == 0 && $settings_ok}] \
  "shapes above M7: [lrange [lsort -unique $high] 0 4]; MAX_ROUTING_LAYER at M7 or below: $settings_ok"

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
