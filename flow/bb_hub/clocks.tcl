# Hub clock insertion and skew at one corner

set stage $::env(CHECK_STAGE)
set corner $::env(TIMING_CORNER)

# Load one corner's libraries and the stage
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Take the derates off, because the clock budgets count nominal delays
unset_timing_derate

# Estimate or extract wires for the stage
if { [string match 5_1* $stage] } {
  estimate_parasitics -global_routing
} elseif { [regexp {^(5_route|5_2|5_3|6_)} $stage] } {
  # Extraction alone leaves the timer without wires: pass them through SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_clocks_$corner.spef
  read_spef $::env(RESULTS_DIR)/${stage}_clocks_$corner.spef
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_clocks_$corner.rpt
set stream [open $report w]
proc line { text } {
  upvar 1 stream stream
  puts $text
  puts $stream $text
}
line "Clock arrivals at $corner on $stage, late (max) rise, no derates, in ps"

# Summarize a list of pins as count, least, mean and greatest arrival
proc spread { pins } {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if { $value > -1e9 } {
      lappend values $value
    }
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Report core_clk at each partition pin
set ports [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bb_port" *] {get_full_name $cell}]]
set arrivals {}
foreach port $ports {
  set pin [get_pins $port/core_clk]
  set value [get_property $pin arrival_max_rise]
  lappend arrivals $value
  line [format "  %-10s core_clk %7.1f  rx_fclk %7.1f  slew %5.1f" $port $value \
    [get_property [get_pins $port/rx_fclk] arrival_max_rise] [get_property $pin slew_max_rise]]
}
set least [tcl::mathfunc::min {*}$arrivals]
set greatest [tcl::mathfunc::max {*}$arrivals]
line [format "partition core_clk pins: %.1f to %.1f, spread %.1f" $least $greatest [expr {$greatest - $least}]]
set budget_met [expr {$greatest <= $::env(HUB_PIN_INSERTION_MAX) \
  && $greatest - $least <= $::env(HUB_PIN_SPREAD_MAX)}]

# Report core_clk at the top's registers and banks, by half of the die
set block [ord::get_db_block]
set mid_y [expr {[[$block getDieArea] yMax] / 2}]
# List the clock pins of a clock's registers, blocks left out
proc register_clock_pins { clock } {
  set cells [get_cells -filter "ref_name != bb_port && ref_name != fakeram7_2048x39" [all_registers -clock $clock -cells]]
  return [get_pins -of_objects $cells -filter "is_clock"]
}
foreach clock {core_clk apb_clk} {
  set groups [dict create]
  foreach pin [register_clock_pins $clock] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set half [expr {[lindex [$inst getLocation] 1] >= $mid_y ? "north" : "south"}]
    dict lappend groups "$clock $half" $pin
    dict lappend groups "$clock all" $pin
  }
  foreach key [lsort [dict keys $groups]] {
    lassign [spread [dict get $groups $key]] count low mean high
    line [format "%-18s %5d registers: %7.1f to %7.1f, mean %7.1f, skew %5.1f" $key $count $low $high $mean \
      [expr {$high - $low}]]
  }
}
set banks [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39" -hierarchical *] -filter "name == clk"]
lassign [spread $banks] count low mean high
line [format "%-18s %5d bank pins: %7.1f to %7.1f, mean %7.1f" "core_clk banks" $count $low $high $mean]

# Find the worst register clock slew of each clock
foreach clock {core_clk apb_clk} {
  set worst 0.0
  foreach pin [register_clock_pins $clock] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  line [format "%-18s worst register clock slew %5.1f" $clock $worst]
}

# Hold the partition pins to the clock budget on routed stages
# Before routing the trunk is estimated 15 to 30 ps slow, so the verdict there is only reported.
set binding [regexp {^(5_route|6_)} $stage]
line [format "clock budget %s: at most %s ps to each partition pin, all within %s ps%s" \
  [expr {$budget_met ? "PASS" : "FAIL"}] $::env(HUB_PIN_INSERTION_MAX) $::env(HUB_PIN_SPREAD_MAX) \
  [expr {$binding ? "" : " (estimated wires, not binding)"}]]
close $stream
puts "Wrote $report"
exit [expr {$binding && !$budget_met}]
