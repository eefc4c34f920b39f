# the flow sources its hooks inside a procedure
global block

source [file join [file dirname [info script]] htree_wires.tcl]

# Once the rest is routed, the drawn tree becomes the ordinary wire of its
# nets again, under the htree rule, so that extraction, the final reports
# and the final database read it like any other net.
set restored 0
foreach name [htree_nets] {
  if { [llength [[$block findNet $name] getSWires]] == 0 } {
    continue
  }
  make_wire $name [special_shapes $name]
  incr restored
}
if { $restored == 0 } {
  error "htree_restore.tcl: no drawn net of the tree"
}
puts "htree_restore.tcl: $restored nets of the tree turned back into ordinary wires"
