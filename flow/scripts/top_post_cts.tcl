unset_dont_use $::delay_cells
source [file join [file dirname [info script]] htree_insertion.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
