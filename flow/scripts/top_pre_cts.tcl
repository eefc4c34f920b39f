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

# The stage runs with the hold delay cells free for repair, and the tree
# builder then took them as clock buffers too: two HB1 cells in the tree of
# u_pixel2's gate hid its 80 registers from the insertion step and put them
# 120 ps after the mean. They are barred while the trees are built and
# freed again for repair (top_post_cts.tcl).
set ::delay_cells [get_lib_cells {HB*}]
set_dont_use $::delay_cells

source [file join [file dirname [info script]] htree_build.tcl]
