foreach cut $::strap_cuts {
  odb::dbObstruction_destroy $cut
}
