# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for the scan flop of its edge, drive and Vt.
# SI takes the D net until the chains are stitched, so that the flop
# stores D whatever scan_en is.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      lappend unswapped "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "no scan master for $master_name"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $module ne "NULL" && $module ne [$block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Report what has no scan twin
puts "Scan swap: $swapped flops swapped, [llength $unswapped] left as they are"
set refused {}
foreach entry $unswapped {
  lassign $entry name master_name
  puts "  kept $name ($master_name)"
  if { ![string match DFFASRHQN* $master_name] } {
    lappend refused $entry
  }
}

# Only flops with an asynchronous set or reset may stay unscanned
if { [llength $refused] } {
  error "sequential cells without a scan twin: [join $refused {, }]"
}
