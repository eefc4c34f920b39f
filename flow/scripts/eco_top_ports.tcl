# The input-port hold stage of the slice (eco_port_hold.tcl) on the routed
# strip top: the drawn H-tree is priced as sign-off prices it
# (HTREE_PRICED_SPEF), read over the extraction just before the
# constraints, and its trunks are held through the detailed routing.
rename read_sdc eco_read_sdc
proc read_sdc { args } {
  read_spef $::env(HTREE_PRICED_SPEF)
  eco_read_sdc {*}$args
}
set ::env(ECO_SCRIPT) [file join [file dirname [file normalize [info script]]] eco_port_hold.tcl]
source [file join [file dirname [file normalize [info script]]] eco_held_trunks.tcl]
