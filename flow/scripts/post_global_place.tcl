source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] top_pin_stages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] crossing_nets.tcl]
pull_far_gates
set ::crossing_nets [crossing_net_list]
source [file join [file dirname [info script]] crossing_buffers.tcl]

# the router and the estimates keep the wires over the slices to the layers above them
set ::crossing_layers $::env(CROSSING_LAYERS)
source $::env(NET_LAYERS_HOOK)

# Repair would cut these wires into chains of small buffers every 80 um or
# so, which the legalizer then moves into the margins beside the slices.
foreach name $::repeated_nets {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
