# the trunks of the H-tree as drawn, from the global-route database where
# they are still special wires, written as a Tcl dict of name and shapes
read_db $::env(HTREE_DRAWN_INPUT)
set block [ord::get_db_block]
source [file join [file dirname [info script]] htree_wires.tcl]

set drawn [dict create]
foreach name [htree_nets] {
  if { [string match htree_trunk_* $name] } {
    set shapes [special_shapes $name]
    if { [llength $shapes] == 0 } {
      error "htree_drawn.tcl: $name has no drawn shape"
    }
    dict set drawn $name $shapes
  }
}
if { [dict size $drawn] == 0 } {
  error "htree_drawn.tcl: no trunk of the tree"
}
set out [open $::env(HTREE_DRAWN) w]
puts $out [list set ::htree_drawn $drawn]
close $out
puts "htree_drawn.tcl: [dict size $drawn] trunks written"
