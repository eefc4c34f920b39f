# Gives the nets in ::crossing_nets the layer range ::crossing_layers. The
# place-and-route tool keeps the range in the database, prices the nets'
# estimates on those layers and routes them there; buffers added later on
# such a net take the range over.
if { [llength $::crossing_nets] } {
  set_net_routing -layers $::crossing_layers [get_nets $::crossing_nets]
}
