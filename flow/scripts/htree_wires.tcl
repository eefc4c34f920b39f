# the flow sources its hooks inside a procedure
global block tech cut_vias cut_bottom

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc layer { name } {
  return [$::tech findLayer $name]
}

proc htree_nets { } {
  set names {}
  foreach net [$::block getNets] {
    if { [regexp {^htree_(trunk|leaf)_} [$net getName]] } {
      lappend names [$net getName]
    }
  }
  return $names
}

# Block vias for the bars of v5 and v6. A cut under a wide wire must span
# its width, so each bar is as long as the wire is wide.
proc bar_via { name cut layers box } {
  set via [$::block findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  odb::dbBox_create $via [layer $cut] {*}$box
  foreach { metal metal_box } $layers {
    odb::dbBox_create $via [layer $metal] {*}$metal_box
  }
  return $via
}

proc htree_half_width { } {
  set rule [$::block findNonDefaultRule htree]
  return [expr { [[$rule getLayerRule [layer M6]] getWidth] / 2 }]
}

set half [htree_half_width]
set bar_v5 [bar_via htree_bar_v5 V5 [list M5 {-12 -91 12 91} M6 {-12 -80 12 80}] {-12 -80 12 80}]
set bar_v6 [bar_via htree_bar_v6 V6 [list M6 [list -$half -$half $half $half] M7 [list -$half -$half $half $half]] \
  [list -$half -16 $half 16]]
array set cut_vias [list V1 [$tech findVia VIA12] V2 [$tech findVia VIA23] V3 [$tech findVia VIA34] \
  V4 [$tech findVia VIA45] V5 $bar_v5 V6 $bar_v6]
array set cut_bottom { V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 }

# overlapping wires on one m6 row or one m7 column become one wire
proc net_shapes { shapes } {
  set result {}
  set lines [dict create]
  foreach shape [lsort -unique $shapes] {
    lassign $shape kind x0 y0 x1 y1
    if { $kind eq "M6" } {
      dict lappend lines [list M6 $y0 $y1] [list $x0 $x1]
    } elseif { $kind eq "M7" } {
      dict lappend lines [list M7 $x0 $x1] [list $y0 $y1]
    } else {
      lappend result $shape
    }
  }
  dict for { key spans } $lines {
    lassign $key kind a b
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if { [llength $merged] && $low <= [lindex $merged end 1] } {
        lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach span $merged {
      lassign $span low high
      if { $kind eq "M6" } {
        lappend result [list M6 $low $a $high $b]
      } else {
        lappend result [list M7 $a $low $b $high]
      }
    }
  }
  return $result
}

# The shapes as special wires, which global and detailed routing keep clear
# of and never change. A cut is given by its layer and its own box.
proc make_special { name shapes } {
  global cut_vias
  set net [$::block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [net_shapes $shapes] {
    lassign $shape kind x0 y0 x1 y1
    if { [info exists cut_vias($kind)] } {
      odb::dbSBox_create $swire $cut_vias($kind) [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] NONE
    } else {
      odb::dbSBox_create $swire [layer $kind] $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
}

# the shapes of a net's special wires, in the form that make_special takes
proc special_shapes { name } {
  set shapes {}
  foreach swire [[$::block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        foreach part [$box getViaBoxes] {
          set cut [$part getTechLayer]
          if { [$cut getType] eq "CUT" } {
            lappend shapes [list [$cut getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            break
          }
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The shapes as the net's ordinary wire: wide segments under the net's
# rule, cuts as vias, the stacks' short pieces as patches. Any special
# wire of the net goes.
proc make_wire { name shapes } {
  global cut_vias cut_bottom
  set half [htree_half_width]
  set net [$::block findNet $name]
  set rule [$net getNonDefaultRule]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape [net_shapes $shapes] {
    lassign $shape kind x0 y0 x1 y1
    set cx [expr { ($x0 + $x1) / 2 }]
    set cy [expr { ($y0 + $y1) / 2 }]
    if { [info exists cut_vias($kind)] } {
      $encoder newPath [layer $cut_bottom($kind)] ROUTED
      $encoder addPoint $cx $cy
      if { $kind in { V5 V6 } } {
        $encoder addVia $cut_vias($kind)
      } else {
        $encoder addTechVia $cut_vias($kind)
      }
    } elseif { $kind in { M6 M7 } && $rule ne "NULL" && ($x1 - $x0 > 2 * $half || $y1 - $y0 > 2 * $half) } {
      $encoder newPath [layer $kind] ROUTED [$rule getLayerRule [layer $kind]]
      if { $kind eq "M6" } {
        $encoder addPoint [expr { $x0 + $half }] $cy
        $encoder addPoint [expr { $x1 - $half }] $cy
      } else {
        $encoder addPoint $cx [expr { $y0 + $half }]
        $encoder addPoint $cx [expr { $y1 - $half }]
      }
    } else {
      $encoder newPath [layer $kind] ROUTED
      $encoder addPoint $cx $cy
      $encoder addRect [expr { $x0 - $cx }] [expr { $y0 - $cy }] [expr { $x1 - $cx }] [expr { $y1 - $cy }]
    }
  }
  $encoder end
}
