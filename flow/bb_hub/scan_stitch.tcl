# Scan chains of the top

source [file join [file dirname [info script]] ../common/scan.tcl]
set block [ord::get_db_block]

# Wire each partition's two chains to their die pins
# Chain 2i is the core_clk chain of port i and 2i+1 its receive chain.
set ports 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bb_port" } {
    continue
  }
  if { ![regexp {^u_port([0-7])$} [$inst getName] -> port] } {
    error "partition [$inst getName] has no port number"
  }
  foreach chain {0 1} {
    set index [expr {2 * $port + $chain}]
    move_input [$inst findITerm "scan_in\[$chain\]"] [scan_input_net $index]
    set out_iterm [$inst findITerm "scan_out\[$chain\]"]
    set out_net [$out_iterm getNet]
    if { $out_net eq "NULL" } {
      set out_net [odb::dbNet_create $block "u_port${port}_scan_out_$chain"]
      $out_iterm connect $out_net
    }
    drive_buffered_scan_output $index $out_net
  }
  incr ports
}
if { $ports != 8 } {
  error "found $ports partitions, not 8"
}

# Split the top's core_clk flops by position into chains 16 to 18, west to east
set core_flops {}
set apb_flops {}
foreach entry [scan_flops {core_clk apb_clk}] {
  lassign $entry clock falls inst
  if { $falls } {
    error "falling-edge scan flop [$inst getName] on $clock"
  }
  if { $clock eq "core_clk" } {
    lassign [$inst getLocation] x y
    lappend core_flops [list $x $inst]
  } else {
    lappend apb_flops $inst
  }
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set share [expr {([llength $core_flops] + 2) / 3}]
set chains {}
for { set part 0 } { $part < 3 } { incr part } {
  lappend chains [expr {16 + $part}] core_clk \
    [lrange $core_flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
}
lappend chains 19 apb_clk $apb_flops

# Stitch each chain in snake order
foreach {index clock flops} $chains {
  if { [llength $flops] == 0 } {
    error "chain $index on $clock has no flops"
  }
  set chain [end_off_crossing [snake_order $flops] $clock]
  drive_buffered_scan_output $index [link_chain [scan_input_net $index] $chain]
  puts "Scan chain $index on $clock: [llength $chain] flops, ending at [[lindex $chain end] getName]"
}
global_connect
