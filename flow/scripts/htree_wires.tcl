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

# A cut's node on each of its two metal layers
proc cut_nodes { kind x y } {
  set bottom $::cut_bottom($kind)
  set top M[expr { [string range $bottom 1 end] + 1 }]
  return [list [list $bottom $x $y] [list $top $x $y]]
}

# The shapes as a graph of nodes {layer x y}, the points where cuts land.
# A metal line joins the nodes on its middle line in order, and its ends
# past the outer nodes become extensions. Metal with a single node is a
# patch on it.
proc wire_graph { rule shapes } {
  global cut_vias
  set edges [dict create]
  set patches [dict create]
  set nodes [dict create]
  set metal {}
  foreach shape [net_shapes $shapes] {
    lassign $shape kind x0 y0 x1 y1
    if { ![info exists cut_vias($kind)] } {
      lappend metal $shape
      continue
    }
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    lassign [cut_nodes $kind $x $y] bottom top
    dict lappend edges $bottom [list cut $top $kind]
    dict lappend edges $top [list cut $bottom $kind]
    dict set nodes $bottom 1
    dict set nodes $top 1
  }

  foreach shape $metal {
    lassign $shape kind x0 y0 x1 y1
    set width [[$rule getLayerRule [layer $kind]] getWidth]
    set half [expr { $width / 2 }]
    set inside {}
    set line {}
    dict for { node _ } $nodes {
      lassign $node name x y
      if { $name ne $kind || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
        continue
      }
      lappend inside $node
      if { $y1 - $y0 == $width && 2 * $y == $y0 + $y1 } {
        lappend line [list $x $node]
      } elseif { $x1 - $x0 == $width && 2 * $x == $x0 + $x1 } {
        lappend line [list $y $node]
      }
    }
    if { [llength $inside] == 0 } {
      error "htree_wires.tcl: $kind shape at ($x0 $y0) ($x1 $y1) meets no cut"
    }
    set line [lsort -integer -unique -index 0 $line]
    if { [llength $line] < 2 } {
      lassign [lindex $inside 0] name x y
      dict lappend patches [lindex $inside 0] [list [expr { $x0 - $x }] [expr { $y0 - $y }] [expr { $x1 - $x }] [expr { $y1 - $y }]]
      continue
    }
    if { $y1 - $y0 == $width } {
      set low $x0
      set high $x1
    } else {
      set low $y0
      set high $y1
    }
    set last [expr { [llength $line] - 1 }]
    for { set i 0 } { $i < $last } { incr i } {
      lassign [lindex $line $i] a node_a
      lassign [lindex $line [expr { $i + 1 }]] b node_b
      set ext_a [expr { $i == 0 ? $a - $low : $half }]
      set ext_b [expr { $i + 1 == $last ? $high - $b : $half }]
      dict lappend edges $node_a [list metal $node_b $ext_a $ext_b]
      dict lappend edges $node_b [list metal $node_a $ext_b $ext_a]
    }
  }
  return [list $edges $patches]
}

# the node on a pin shape of the instance pin
proc pin_node { iterm edges } {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry pin_layer box
    dict for { node _ } $edges {
      lassign $node name x y
      if { $name eq [$pin_layer getName] && $x >= [$box xMin] && $x <= [$box xMax] &&
           $y >= [$box yMin] && $y <= [$box yMax] } {
        return $node
      }
    }
  }
  error "htree_wires.tcl: no cut of the tree lands on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# patches and the pin at a node, once a path has reached it
proc add_node_shapes { encoder node patches pins } {
  if { [dict exists $patches $node] } {
    foreach patch [dict get $patches $node] {
      $encoder addRect {*}$patch
    }
  }
  if { [dict exists $pins $node] } {
    $encoder addITerm [dict get $pins $node]
  }
}

# The shapes as the net's ordinary wire under its rule, written as a tree
# from the driver's pin. Each path holds one layer and starts at a junction
# of an earlier one, and a cut ends its path, so the next layer's path
# starts at the cut. Widths then follow each layer's rule in every reader.
# Any special wire of the net goes.
proc make_wire { name shapes } {
  global cut_vias
  set net [$::block findNet $name]
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    error "htree_wires.tcl: $name has no htree rule"
  }
  lassign [wire_graph $rule $shapes] edges patches

  set driver NULL
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set node [pin_node $iterm $edges]
    dict set pins $node $iterm
    if { [$iterm isOutputSignal] } {
      set driver $node
    }
  }
  if { $driver eq "NULL" } {
    error "htree_wires.tcl: $name has no driver"
  }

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

  lassign $driver start_layer x y
  $encoder newPath [layer $start_layer] ROUTED [$rule getLayerRule [layer $start_layer]]
  set queue [list [list $driver [$encoder addPoint $x $y]]]
  add_node_shapes $encoder $driver $patches $pins
  set reached [dict create $driver 1]
  set used [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry node junction
    foreach edge [dict get $edges $node] {
      lassign $edge kind other
      set key [list $kind {*}[lsort [list $node $other]]]
      if { [dict exists $used $key] } {
        continue
      }
      dict set used $key 1
      set layer_rule [$rule getLayerRule [layer [lindex $node 0]]]
      if { $kind eq "cut" } {
        set cut [lindex $edge 2]
        $encoder newPath $junction ROUTED $layer_rule
        if { $cut in { V5 V6 } } {
          set next [$encoder addVia $cut_vias($cut)]
        } else {
          set next [$encoder addTechVia $cut_vias($cut)]
        }
      } else {
        lassign $edge kind other ext_from ext_to
        set half [expr { [$layer_rule getWidth] / 2 }]
        if { $ext_from == $half } {
          $encoder newPath $junction ROUTED $layer_rule
        } else {
          $encoder newPathExt $junction $ext_from ROUTED $layer_rule
        }
        lassign $other layer_name x y
        if { $ext_to == $half } {
          set next [$encoder addPoint $x $y]
        } else {
          set next [$encoder addPoint $x $y $ext_to 0]
        }
      }
      if { [dict exists $reached $other] } {
        error "htree_wires.tcl: $name closes a loop at $other"
      }
      dict set reached $other 1
      add_node_shapes $encoder $other $patches $pins
      lappend queue [list $other $next]
    }
  }
  $encoder end

  if { [dict size $reached] != [dict size $edges] } {
    error "htree_wires.tcl: [expr { [dict size $edges] - [dict size $reached] }] nodes of $name are not reached from its driver"
  }
}
