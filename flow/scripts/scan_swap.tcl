set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  error "scan_swap.tcl: the design has no scan_en port"
}
set enable [$enable_port getNet]
if { $enable eq "NULL" } {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# each plain flip-flop becomes the scan flip-flop of the same edge, drive and
# threshold; SI stays open until the chains are stitched after placement.
# Flip-flops with an asynchronous reset (the reset synchronizer) stay out.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]Qx\d} $name] } {
    error "scan_swap.tcl: [$inst getName] is a $name, which has no scan twin"
  }
  if { [regexp {^DFFASR} $name] } {
    incr kept
  }
  if { [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive threshold] } {
    lappend flops $inst "SDF${edge}x${drive}_$threshold"
  }
}

foreach { inst scan_name } $flops {
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    error "scan_swap.tcl: no $scan_name in the libraries"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  if { $group ne "NULL" } {
    $group addInst $scan
  }
}

puts "scan_swap.tcl: [expr { [llength $flops] / 2 }] flip-flops replaced by scan flip-flops, $kept with an asynchronous reset left out"
