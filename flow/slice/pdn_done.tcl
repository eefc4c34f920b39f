foreach cut $::strap_cuts {
  odb::dbObstruction_destroy $cut
}

# A turned memory's M4 stripes run along the straps, and the grid's via on
# such an overlap carries an M4 box as long as the stripe. The deck allows
# upright M4 shapes of 0.48 um at most (M4.W.2), so each such via is
# replaced by a row of copies whose M4 box is cut to the height of their M5
# box, one every 0.5 um along the overlap, which keeps the memory's supply
# on about as many cuts as one via every 0.5 um can hold.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set limit [expr { round(0.48 * [$block getDbUnitsPerMicron]) }]
set via_pitch [expr { round(0.5 * [$block getDbUnitsPerMicron]) }]
set short_vias {}
foreach via [$block getVias] {
  set boxes [$via getBoxes]
  set tall 0
  foreach box $boxes {
    if { [$box getTechLayer] eq $m4 && [$box getDY] > $limit } {
      set tall 1
    }
  }
  if { !$tall } {
    continue
  }
  set short [odb::dbVia_create $block "[$via getName]_short"]
  foreach box $boxes {
    if { [$box getTechLayer] eq $m5 } {
      set top_y0 [$box yMin]
      set top_y1 [$box yMax]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer eq $m4 } {
      odb::dbBox_create $short $layer [$box xMin] $top_y0 [$box xMax] $top_y1
    } else {
      odb::dbBox_create $short $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set short_vias [$via getName] $short
}

set swapped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
        continue
      }
      set name [[$box getBlockVia] getName]
      if { ![dict exists $short_vias $name] } {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      set short [dict get $short_vias $name]
      set reach [expr { ([$box getDY] - [[$short getBBox] getDY]) / 2 }]
      odb::dbSBox_destroy $box
      for { set offset [expr { -$reach }] } { $offset <= $reach } { incr offset $via_pitch } {
        odb::dbSBox_create $swire $short $x [expr { $y + $offset }] $shape
        incr swapped
      }
    }
  }
}
puts "pdn_done: $swapped short memory vias in place of [dict size $short_vias] tall ones"
