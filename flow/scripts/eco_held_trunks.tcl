# The detailed router of an ECO round reroutes neighbouring nets as it
# mends its own, the H-tree's trunks among them: on one strip top the
# second round moved the east trunk off its drawn tracks, 9.5 um longer,
# and sign-off read its three node buffers' inputs at 0.389 ns against
# 0.32. Each detailed_route of the ECO script named by ECO_SCRIPT therefore
# sees the trunks as drawn and as special wires, which it keeps clear of,
# and they become ordinary wires again after it.
source $::env(HTREE_DRAWN)
set ::eco_scripts [file dirname [file normalize [info script]]]

proc hold_trunks { } {
  if { ![info exists ::htree_wires_read] } {
    uplevel #0 [list set block [ord::get_db_block]]
    uplevel #0 [list source [file join $::eco_scripts htree_wires.tcl]]
    set ::htree_wires_read 1
  }
  dict for { name shapes } $::htree_drawn {
    make_special $name $shapes
  }
}

proc release_trunks { } {
  dict for { name shapes } $::htree_drawn {
    make_wire $name [special_shapes $name]
  }
  puts "eco_held_trunks.tcl: [dict size $::htree_drawn] trunks held through detailed routing"
}

rename detailed_route eco_detailed_route
proc detailed_route { args } {
  hold_trunks
  eco_detailed_route {*}$args
  release_trunks
}

source $::env(ECO_SCRIPT)
