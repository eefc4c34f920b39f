set_thread_count $::env(FLAT_THREADS)
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# netlist
# The netlist and the parasitics come from the same database, so that every
# net of the one is named as in the other.
write_verilog -remove_cells $::env(FLAT_PHYSICAL_CELLS) $::env(FLAT_NETLIST)

# routed metal, global routes or placement
set routed 0
set guided 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
  if { !$guided && [llength [$net getGuides]] } {
    set guided 1
  }
}

if { $routed } {
  extract_parasitics -ext_model_file $::env(FLAT_RULES)
  write_spef $::env(FLAT_SPEF)
  set source "extracted from the routed metal"
} elseif { $guided } {
  source $::env(FLAT_WIRE_RC)
  estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)
  set source "ESTIMATE from the global routes"
} else {
  source $::env(FLAT_WIRE_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  set source "ESTIMATE from the placement"
}

set stage [file rootname [file tail $::env(FLAT_ODB)]]
set label [open $::env(FLAT_SPEF_LABEL) w]
puts $label "$stage, $source"
close $label
puts "parasitics of $stage: $source"
