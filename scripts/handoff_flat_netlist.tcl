# with the LEFs read the design is linked as one flat block
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_SLICE_NETLIST)
link_design greip_top

# every slice must have come in as logic, not as an empty cell
foreach slice $::env(HANDOFF_SLICES) {
  if { [llength [get_cells -quiet $slice/*]] == 0 } {
    error "handoff_flat_netlist.tcl: $slice holds no cells after linking"
  }
}
write_verilog $::env(HANDOFF_FLAT_NETLIST)
puts "flat netlist: [llength [get_cells *]] cells at the top, [llength [get_cells -hierarchical *]] in all"
