source [file join [file dirname [info script]] pre_cts.tcl]

# The fences have placed the top's stages and are lifted here, because the
# legalizer keeps every cell outside a fence out of its rows, and the clock
# buffers and hold buffers must stand beside those stages. Placed cells stay.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if { $region ne "NULL" } {
    odb::dbRegion_destroy $region
  }
}

source [file join [file dirname [info script]] htree_build.tcl]
