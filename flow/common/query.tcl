# Netlist queries

proc is_flop { inst } {
  regexp {^(S?DF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Driver of a net as {port NAME}, {cell ITERM} or {none {}}
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

# Flops reached from a net through at most depth repeaters, forward to
# the flops it feeds or backward to the flop that drives it
proc flops_from_net { net direction depth } {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_input [$iterm isInputSignal]
    if { ($direction eq "forward") != $is_input } {
      continue
    }
    if { [is_flop $inst] } {
      lappend flops $inst
    } elseif { $depth > 0 && [is_repeater $inst] } {
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && $other_net ne $net && [$other isInputSignal] != $is_input } {
          lappend flops {*}[flops_from_net $other_net $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Clock port of a flop or gate, traced back through clock gates and
# repeaters, and whether the clock arrives there inverted
proc clock_source { inst } {
  set net [input_net $inst CLK]
  set inverted 0
  while { $net ne "NULL" } {
    lassign [net_driver $net] kind driver
    if { $kind eq "port" } {
      return [list $driver $inverted]
    }
    if { $kind ne "cell" } {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [input_net $cell CLK]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [input_net $cell A]
    } elseif { [string match INV* $master_name] } {
      set net [input_net $cell A]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$cell getName] $inverted]
    }
  }
  return [list none $inverted]
}

# Centre of a port's first pin shape, in database units
proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that a board link port feeds or is driven by
proc link_flops { bterm } {
  set name [$bterm getName]
  if { [string match rx_* $name] } {
    return [flops_from_net [$bterm getNet] forward 3]
  }
  return [flops_from_net [$bterm getNet] backward 3]
}

# Board link lanes with a flop at the pin, and every board link pin
proc is_link_lane { name } {
  regexp {^(rx_d\[|rx_frame$|tx_d\[|tx_frame$|tx_fclk$)} $name
}

proc is_link_pin { name } {
  regexp {^(rx_d\[|rx_frame$|rx_fclk$|tx_d\[|tx_frame$|tx_fclk$)} $name
}
