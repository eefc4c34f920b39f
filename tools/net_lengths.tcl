# Routes each group of nets in ::matched_nets (pairs of a least length in
# microns and a list of net names) on the layers ::matched_layers, at least
# that long and equal to each other within ::matched_tolerance microns. The
# place-and-route tool keeps the lengths in the database, and its detailed
# router adds turns of wire to a net that would come out short.
foreach { length names } $::matched_nets {
  set_net_routing -layers $::matched_layers -min_length $length -match_length $::matched_tolerance [get_nets $names]
}
