read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# two memories on top of each other
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set target [[lindex $macros 1] getBBox]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [$target xMin] [$target yMin]
[lindex $macros 0] setPlacementStatus FIRM

# one cell off its supply
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" } {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BAD_ODB_FILE)
