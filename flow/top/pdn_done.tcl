set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set ::m5 [$tech findLayer M5]
set m5 $::m5
set m8 [$tech findLayer M8]
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]

# The rows beside a slice are fed through the slice's own straps, which
# reach its edge. The grid cuts its M5 straps short of the slice and then
# joins them by M8 straps squeezed into the margin, too narrow and too
# close together for the deck (M8 spacing and width). Those M8 straps and
# the stacks under them are removed. In their place each slice strap that
# meets the slice's edge is continued across the margin on M5, with a via
# stack onto every rail of its net there.
set strap_width [expr { round($::m8_strap_width * $dbu) }]
set ::slivers {}
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] < $strap_width } {
        lappend ::slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
}

proc inside_sliver { box } {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach sliver $::slivers {
    lassign $sliver x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

proc via_of { box } {
  set via [$box getBlockVia]
  if { $via eq "NULL" } {
    set via [$box getTechVia]
  }
  return $via
}

proc upper_level { box } {
  if { [$box isVia] } {
    return [expr { [[[via_of $box] getBottomLayer] getRoutingLevel] >= [$::m5 getRoutingLevel] }]
  }
  return [expr { [[$box getTechLayer] getRoutingLevel] > [$::m5 getRoutingLevel] }]
}

set stacks 0
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [upper_level $box] && [inside_sliver $box] } {
        odb::dbSBox_destroy $box
        incr stacks
      }
    }
  }
}

# The grid's own M5 pieces in the margins are left from the squeezed
# straps and come too close to the continued slice straps: they go, with
# the vias and pieces that stand on them.
# Only the slices have such margins: the memories are blocks too, and
# their columns keep the grid's M5 straps.
set margins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(CROSSED_BLOCK) } {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    lappend margins [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
}
set stubs {}
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m5 } {
        continue
      }
      foreach margin $margins {
        lassign $margin x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 - $strap_width && [$box yMax] <= $y1 + $strap_width } {
          lappend stubs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
set stub_shapes 0
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach stub $stubs {
        lassign $stub x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && ([$box isVia] || [[$box getTechLayer] getRoutingLevel] >= 3) } {
          odb::dbSBox_destroy $box
          incr stub_shapes
          break
        }
      }
    }
  }
}

# slice supply pins that reach the south or north edge, in top coordinates
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ne $::env(CROSSED_BLOCK) } {
    continue
  }
  set transform [$inst getTransform]
  set edge_low [[$inst getBBox] yMin]
  set edge_high [[$inst getBBox] yMax]
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] ne $m5 } {
          continue
        }
        set rect [$geometry getBox]
        $transform apply $rect
        if { [$rect yMin] == $edge_low } {
          lappend pins [list $net_name south [$rect xMin] [$rect xMax] $edge_low]
        }
        if { [$rect yMax] == $edge_high } {
          lappend pins [list $net_name north [$rect xMin] [$rect xMax] $edge_high]
        }
      }
    }
  }
}

# The grid's own stack from a rail to an M5 strap, copied from one crossing
# of the top's straps: its vias and the M3 and M4 pieces that keep each
# layer's shape a rectangle.
set reference NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] && [[[via_of $box] getBottomLayer] getName] eq "M2" } {
      set reference $box
      break
    }
  }
  if { $reference ne "NULL" } {
    break
  }
}
if { $reference eq "NULL" } {
  error "pdn_done.tcl: no via on a rail to copy"
}
set center_x [expr { ([$reference xMin] + [$reference xMax]) / 2 }]
set center_y [expr { ([$reference yMin] + [$reference yMax]) / 2 }]
set small [expr { round(0.3 * $dbu) }]
set stack_shapes {}
foreach box [[$reference getSWire] getWires] {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { abs($x - $center_x) > 2 || abs($y - $center_y) > 2 || [$box getDX] > $small || [$box getDY] > $small } {
    continue
  }
  if { ![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4} } {
    continue
  }
  if { [$box isVia] } {
    lassign [$box getViaXY] via_x via_y
    lappend stack_shapes [list via [via_of $box] [expr { $via_x - $center_x }] [expr { $via_y - $center_y }]]
  } else {
    lappend stack_shapes [list rect [$box getTechLayer] [expr { [$box xMin] - $center_x }] [expr { [$box yMin] - $center_y }] \
      [expr { [$box xMax] - $center_x }] [expr { [$box yMax] - $center_y }]]
  }
}

set rail_pitch [expr { round(0.54 * $dbu) }]
set rail_first [[$block getCoreArea] yMin]
set core_top [[$block getCoreArea] yMax]
set via_reach [expr { round(0.023 * $dbu) }]
set overlap [expr { round(0.1 * $dbu) }]
set joined 0
foreach pin [lsort -unique $pins] {
  lassign $pin net_name side x0 x1 edge
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set x [expr { ($x0 + $x1) / 2 }]

  # rails of the net in the margin: VSS on the core's first row edge, VDD half a rail pitch on
  set phase [expr { $net_name eq "VSS" ? 0 : $rail_pitch / 2 }]
  set rails {}
  for { set y [expr { $rail_first + $phase }] } { $y <= $core_top } { incr y $rail_pitch } {
    if { ($side eq "south" && $y < $edge) || ($side eq "north" && $y > $edge) } {
      lappend rails $y
    }
  }
  if { [llength $rails] == 0 } {
    continue
  }

  if { $side eq "south" } {
    odb::dbSBox_create $swire $m5 $x0 [expr { [lindex $rails 0] - $via_reach }] $x1 [expr { $edge + $overlap }] STRIPE
  } else {
    odb::dbSBox_create $swire $m5 $x0 [expr { $edge - $overlap }] $x1 [expr { [lindex $rails end] + $via_reach }] STRIPE
  }
  foreach y $rails {
    foreach shape $stack_shapes {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape kind via dx dy
        odb::dbSBox_create $swire $via [expr { $x + $dx }] [expr { $y + $dy }] STRIPE
      } else {
        lassign $shape kind layer dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr { $x + $dx0 }] [expr { $y + $dy0 }] [expr { $x + $dx1 }] [expr { $y + $dy1 }] STRIPE
      }
    }
  }
  incr joined
}
puts [format "pdn_done: %d margin M8 straps and %d of their stack shapes removed, %d margin M5 pieces and their %d shapes removed, %d slice straps continued across the margins with a stack of %d shapes a rail" \
  [llength $::slivers] $stacks [llength $stubs] $stub_shapes $joined [llength $stack_shapes]]

# The rows of the margins fed their repeaters along the 0.018 um rails for
# up to 2.3 um to the nearest continued strap, and dropped over 2%. Each
# margin gets an M4 strap of each net on one of its rails, joined to that
# rail by stacks every 0.576 um and to the continued straps by their own
# stacks, so that no cell is more than 0.3 um of rail from the strap.
set m4 [$tech findLayer M4]
set m4_half [expr { round(0.048 * $dbu) }]
set strap_pitch [expr { round(0.576 * $dbu) }]
set clearance [expr { round(0.35 * $dbu) }]
set rail_shapes {}
foreach shape $stack_shapes {
  if { [lindex $shape 0] eq "via" } {
    if { [[[lindex $shape 1] getBottomLayer] getName] in {M2 M3} } {
      lappend rail_shapes $shape
    }
  } elseif { [[lindex $shape 1] getName] eq "M3" } {
    lappend rail_shapes $shape
  }
}
set margin_straps 0
set margin_stacks 0

# The H-tree's tap above each slice stands by the slice's clock pin and
# rises from its cells through M4, so the north strap stops short of it.
set tap_room [expr { round(12.0 * $dbu) }]
set clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(CROSSED_BLOCK) } {
    lassign [[$inst findITerm clk] getAvgXY] found clock_x
    lappend clock_pins $clock_x
  }
}
foreach margin $margins slice_index [lsort -integer [lmap index [lsearch -all $margins *] { expr { $index / 2 } }]] {
  lassign $margin x0 y0 x1 y1
  set north [expr { $y0 > [[$block getCoreArea] yMin] }]
  set clock_x [lindex $clock_pins $slice_index]
  foreach net_name {VSS VDD} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set phase [expr { $net_name eq "VSS" ? 0 : $rail_pitch / 2 }]
    set middle [expr { ($y0 + $y1) / 2 }]
    set rail [expr { $rail_first + $phase + round(double($middle - $rail_first - $phase) / $rail_pitch) * $rail_pitch }]
    if { $rail <= $y0 || $rail >= $y1 } {
      continue
    }
    set pieces [list [list $x0 $x1]]
    if { $north } {
      set pieces [list [list $x0 [expr { $clock_x - $tap_room }]] [list [expr { $clock_x + $tap_room }] $x1]]
    }
    foreach piece $pieces {
      lassign $piece piece_x0 piece_x1
      odb::dbSBox_create $swire $m4 $piece_x0 [expr { $rail - $m4_half }] $piece_x1 [expr { $rail + $m4_half }] STRIPE
      incr margin_straps
    }
    set taken {}
    foreach pin $pins {
      lassign $pin pin_net side pin_x0 pin_x1
      if { $pin_net eq $net_name } {
        lappend taken [expr { ($pin_x0 + $pin_x1) / 2 }]
      }
    }
    set start [expr { $x0 + ($net_name eq "VSS" ? $strap_pitch / 2 : $strap_pitch) }]
    for { set x $start } { $x < $x1 - $strap_pitch / 2 } { incr x $strap_pitch } {
      set near 0
      foreach other $taken {
        if { abs($x - $other) < $clearance } {
          set near 1
        }
      }
      if { $near || ($north && abs($x - $clock_x) < $tap_room) } {
        continue
      }
      foreach shape $rail_shapes {
        if { [lindex $shape 0] eq "via" } {
          lassign $shape kind via dx dy
          odb::dbSBox_create $swire $via [expr { $x + $dx }] [expr { $rail + $dy }] STRIPE
        } else {
          lassign $shape kind layer dx0 dy0 dx1 dy1
          odb::dbSBox_create $swire $layer [expr { $x + $dx0 }] [expr { $rail + $dy0 }] [expr { $x + $dx1 }] [expr { $rail + $dy1 }] STRIPE
        }
      }
      incr margin_stacks
    }
  }
}
puts "pdn_done: $margin_straps margin M4 straps on their rails, joined by $margin_stacks stacks"
