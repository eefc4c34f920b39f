unset_dont_use $::delay_cells
source [file join [file dirname [info script]] htree_insertion.tcl]

# The leaves end on the first delay stage of each tap, which the insertion
# put on top of its tap. They are legalized and held before the tree is
# drawn to their pins.
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match htree_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

source [file join [file dirname [info script]] htree_draw.tcl]
source [file join [file dirname [info script]] htree_parasitics.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
