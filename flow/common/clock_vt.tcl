# Faster flavors on a built clock tree
#
# Every repeater of the tree below the named net becomes SLVT and every clock
# gate LVT, each at the same drive and footprint. The tree builder keeps to
# LVT buffers and the RTL's RVT gates; at SS their insertion passed the
# partition's 200 ps (Specification, Clock budget). Only the clock's own cells
# change, so the logic keeps its flavors.

source [file join [file dirname [info script]] query.tcl]

# Repeaters and clock gates that a net feeds, down to the registers
proc clock_tree_cells { net } {
  set cells {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set is_gate [expr {[string match ICG* [[$inst getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq "CLK"}]
      if { $is_gate || [is_repeater $inst] } {
        lappend cells $inst
        lappend nets [output_net $inst]
      }
    }
  }
  return $cells
}

proc swap_flavor { inst flavor } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem from] } {
    error "[$inst getName]: no flavor in $name"
  }
  if { $from eq $flavor } {
    return 0
  }
  set master [[ord::get_db] findMaster "$stem$flavor"]
  if { $master eq "NULL" } {
    error "[$inst getName]: no master $stem$flavor"
  }
  $inst swapMaster $master
  return 1
}

# Swap the repeaters and clock gates below a clock net
proc speed_up_clock_tree { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    error "no net $net_name"
  }
  set repeaters 0
  set gates 0
  foreach inst [clock_tree_cells $net] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      incr gates [swap_flavor $inst L]
    } else {
      incr repeaters [swap_flavor $inst SL]
    }
  }
  if { $repeaters == 0 } {
    error "$net_name: no tree repeater found"
  }
  puts "Clock tree below $net_name: $repeaters repeaters to SLVT, $gates clock gates to LVT"
}
