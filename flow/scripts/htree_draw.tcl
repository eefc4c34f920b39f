# the flow sources its hooks inside a procedure
global block tech dbu half pitch grid obstacles drawn clearance shapes access_points

source [file join [file dirname [info script]] htree_wires.tcl]
set dbu [$block getDbUnitsPerMicron]
set half [htree_half_width]
set pitch [expr { 4 * $half }]

proc tracks { name axis } {
  set grid [$::block findTrackGrid [layer $name]]
  return [lsort -integer -unique [expr { $axis eq "x" ? [$grid getGridX] : [$grid getGridY] }]]
}

proc nearest { values value } {
  set low 0
  set high [expr { [llength $values] - 1 }]
  while { $high - $low > 1 } {
    set middle [expr { ($low + $high) / 2 }]
    if { [lindex $values $middle] <= $value } {
      set low $middle
    } else {
      set high $middle
    }
  }
  set a [lindex $values $low]
  set b [lindex $values $high]
  return [expr { abs($a - $value) <= abs($b - $value) ? $a : $b }]
}

set grid(M2) [tracks M2 y]
set grid(M3) [tracks M3 x]
set grid(M4) [tracks M4 y]
set grid(M5) [tracks M5 x]
set grid(M6) [tracks M6 y]
set grid(M7) [tracks M7 x]

# supply shapes on the layers that the tree's wires and stacks use
foreach name { M2 M3 M4 M5 M6 M7 } {
  set obstacles($name) {}
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set boxes [$box getViaBoxes]
      } else {
        set boxes [list $box]
      }
      foreach shape $boxes {
        set name [[$shape getTechLayer] getName]
        if { [info exists obstacles($name)] } {
          lappend obstacles($name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
        }
      }
    }
  }
}

# Shapes of the tree by net: metal and cuts as {layer x0 y0 x1 y1}. The
# wide wires need 72 nm to any other metal on m6 and m7.
set shapes [dict create]
set drawn(M6) {}
set drawn(M7) {}
set clearance(M6) 72
set clearance(M7) 72

proc add_shape { net name x0 y0 x1 y1 } {
  global shapes drawn
  dict lappend shapes $net [list $name [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
  if { [info exists drawn($name)] } {
    lappend drawn($name) [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }] $net]
  }
}

proc clashes { name box net { space "" } } {
  global obstacles drawn clearance
  lassign $box x0 y0 x1 y1
  if { $space eq "" } {
    set space $clearance($name)
  }
  set lists [list $obstacles($name)]
  if { [info exists drawn($name)] } {
    lappend lists $drawn($name)
  }
  foreach list $lists {
    foreach other $list {
      lassign $other a0 b0 a1 b1 owner
      if { $owner eq $net } {
        continue
      }
      if { $a0 < $x1 + $space && $a1 > $x0 - $space && $b0 < $y1 + $space && $b1 > $y0 - $space } {
        return 1
      }
    }
  }
  return 0
}

proc wire_box { p q } {
  global half
  lassign $p x0 y0
  lassign $q x1 y1
  return [list [expr { min($x0, $x1) - $half }] [expr { min($y0, $y1) - $half }] [expr { max($x0, $x1) + $half }] [expr { max($y0, $y1) + $half }]]
}

proc segment_layer { p q } {
  return [expr { [lindex $p 1] == [lindex $q 1] ? "M6" : "M7" }]
}

proc path_free { points net } {
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    if { $p eq $q } {
      continue
    }
    if { [clashes [segment_layer $p $q] [wire_box $p $q] $net] } {
      return 0
    }
  }
  return 1
}

proc path_length { points } {
  set length 0
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    set length [expr { $length + abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1]) }]
  }
  return $length
}

# wide wires on m6 (horizontal) and m7 (vertical), and a bar of v6 the
# width of the m7 wire at each turn
proc draw_path { net points } {
  global half
  set points [simplify $points]
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    add_shape $net [segment_layer $p $q] {*}[wire_box $p $q]
  }
  foreach p [lrange $points 0 end-2] q [lrange $points 1 end-1] r [lrange $points 2 end] {
    if { [segment_layer $p $q] ne [segment_layer $q $r] } {
      lassign $q x y
      add_shape $net V6 [expr { $x - $half }] [expr { $y - 16 }] [expr { $x + $half }] [expr { $y + 16 }]
    }
  }
}

proc simplify { points } {
  set result [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    if { $point ne [lindex $result end] } {
      lappend result $point
    }
  }
  set clean [list [lindex $result 0]]
  for { set i 1 } { $i < [llength $result] - 1 } { incr i } {
    set p [lindex $clean end]
    set q [lindex $result $i]
    set r [lindex $result [expr { $i + 1 }]]
    if { ([lindex $p 0] == [lindex $q 0] && [lindex $q 0] == [lindex $r 0]) ||
         ([lindex $p 1] == [lindex $q 1] && [lindex $q 1] == [lindex $r 1]) } {
      continue
    }
    lappend clean $q
  }
  lappend clean [lindex $result end]
  return $clean
}

# pin shapes of an instance pin in the die's coordinates
proc pin_boxes { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if { $orient in { MY R180 } } {
        lassign [list [expr { $w - $x1 }] [expr { $w - $x0 }]] x0 x1
      }
      if { $orient in { MX R180 } } {
        lassign [list [expr { $h - $y1 }] [expr { $h - $y0 }]] y0 y1
      }
      lappend boxes [list [[$box getTechLayer] getName] [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
    }
  }
  return $boxes
}

# The stack from a cell's m1 pin up to m6: v1 on the pin, short pieces of
# m2 to m5 on their tracks, and a bar of v5 as tall as the wide m6 wire,
# since a cut under a wide wire must span its width. Returns the point on
# m6 where the tree's wire starts.
proc cell_access { net iterm } {
  global grid
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set row_middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set y6 [nearest $grid(M6) $row_middle]
  set candidates {}
  foreach shape [pin_boxes $iterm] {
    lassign $shape name x0 y0 x1 y1
    if { $name ne "M1" } {
      continue
    }
    if { $x1 - $x0 > 4 * ($y1 - $y0) } {
      # long flat strip: m3 tracks along it, from its middle outwards
      set y [nearest $grid(M2) [expr { ($y0 + $y1) / 2 }]]
      set middle [expr { ($x0 + $x1) / 2 }]
      set xs {}
      foreach x $grid(M3) {
        if { $x >= $x0 + 20 && $x <= $x1 - 20 } {
          lappend xs [list $x [expr { abs($x - $middle) }]]
        }
      }
      foreach entry [lsort -integer -index 1 $xs] {
        lappend candidates [list 0 [lindex $entry 0] $y]
      }
    } elseif { $y1 - $y0 > 4 * ($x1 - $x0) } {
      lappend candidates [list 1 [expr { ($x0 + $x1) / 2 }] [nearest $grid(M2) [expr { ($y0 + $y1) / 2 }]]]
    }
  }
  set found 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate score x1 y2
    set x3 [nearest $grid(M3) $x1]
    set y4 [nearest $grid(M4) $y2]
    set m3 [list [expr { $x3 - 9 }] [expr { min($y2, $y4) - 20 }] [expr { $x3 + 9 }] [expr { max($y2, $y4) + 20 }]]
    if { [clashes M3 $m3 $net 25] } {
      continue
    }
    foreach step { 0 1 -1 2 -2 3 -3 } {
      set x5 [expr { [nearest $grid(M5) $x3] + 48 * $step }]
      set m4 [list [expr { min($x3, $x5) - 42 }] [expr { $y4 - 12 }] [expr { max($x3, $x5) + 42 }] [expr { $y4 + 12 }]]
      set m5 [list [expr { $x5 - 12 }] [expr { min($y4 - 23, $y6 - 91) }] [expr { $x5 + 12 }] [expr { max($y4 + 23, $y6 + 91) }]]
      if { ![clashes M4 $m4 $net 48] && ![clashes M5 $m5 $net 72] } {
        set found 1
        break
      }
    }
    if { $found } {
      break
    }
  }
  if { !$found } {
    error "htree_draw.tcl: no free way up from [iterm_name $iterm]"
  }
  add_shape $net V1 [expr { $x1 - 9 }] [expr { $y2 - 9 }] [expr { $x1 + 9 }] [expr { $y2 + 9 }]
  add_shape $net M1 [expr { $x1 - 9 }] [expr { $y2 - 11 }] [expr { $x1 + 9 }] [expr { $y2 + 11 }]
  add_shape $net M2 [expr { min($x1, $x3) - 20 }] [expr { $y2 - 9 }] [expr { max($x1, $x3) + 20 }] [expr { $y2 + 9 }]
  add_shape $net V2 [expr { $x3 - 9 }] [expr { $y2 - 9 }] [expr { $x3 + 9 }] [expr { $y2 + 9 }]
  add_shape $net M3 [expr { $x3 - 9 }] [expr { min($y2, $y4) - 20 }] [expr { $x3 + 9 }] [expr { max($y2, $y4) + 20 }]
  add_shape $net V3 [expr { $x3 - 9 }] [expr { $y4 - 12 }] [expr { $x3 + 9 }] [expr { $y4 + 12 }]
  add_shape $net M4 [expr { min($x3, $x5) - 42 }] [expr { $y4 - 12 }] [expr { max($x3, $x5) + 42 }] [expr { $y4 + 12 }]
  add_shape $net V4 [expr { $x5 - 12 }] [expr { $y4 - 12 }] [expr { $x5 + 12 }] [expr { $y4 + 12 }]
  add_shape $net M5 [expr { $x5 - 12 }] [expr { min($y4 - 23, $y6 - 91) }] [expr { $x5 + 12 }] [expr { max($y4 + 23, $y6 + 91) }]
  add_shape $net V5 [expr { $x5 - 12 }] [expr { $y6 - 80 }] [expr { $x5 + 12 }] [expr { $y6 + 80 }]
  return [list $x5 $y6]
}

# a hardened block's pin on m5: the bar of v5 straight onto it
proc block_access { net iterm } {
  global grid
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set x0 [expr { $x + [$box xMin] }]
      set x1 [expr { $x + [$box xMax] }]
      set y0 [expr { $y + [$box yMin] }]
      set y1 [expr { $y + [$box yMax] }]
      set x5 [expr { ($x0 + $x1) / 2 }]
      set y6 [nearest $grid(M6) [expr { ($y0 + $y1) / 2 }]]
      if { $y6 - 91 < $y0 || $y6 + 91 > $y1 } {
        error "htree_draw.tcl: the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is too short for a v5 bar"
      }
      add_shape $net V5 [expr { $x5 - 12 }] [expr { $y6 - 80 }] [expr { $x5 + 12 }] [expr { $y6 + 80 }]
      return [list $x5 $y6]
    }
  }
  error "htree_draw.tcl: [[$iterm getInst] getName] has no m5 pin"
}

proc access { net iterm } {
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    return [block_access $net $iterm]
  }
  return [cell_access $net $iterm]
}

# Rows or columns of one net must coincide or keep the wide wires' spacing.
# Nearer ones leave a same-net gap or merge into a shape that m6 and m7
# forbid, since both layers take rectangles only.
proc apart { values value } {
  global half clearance
  foreach other $values {
    set distance [expr { abs($other - $value) }]
    if { $distance > 0 && $distance < 2 * $half + $clearance(M6) } {
      return 0
    }
  }
  return 1
}

# the m7 track nearest x whose upright wire from y0 to y1 is free and apart
# from the net's other columns
proc free_column { net x y0 y1 { columns {} } } {
  global grid
  set x7 [nearest $grid(M7) $x]
  for { set step 0 } { $step < 40 } { incr step } {
    foreach sign { 1 -1 } {
      set candidate [expr { $x7 + $sign * $step * 64 }]
      if { [apart $columns $candidate] &&
           ![clashes M7 [wire_box [list $candidate $y0] [list $candidate $y1]] $net] } {
        return $candidate
      }
    }
  }
  error "htree_draw.tcl: no free m7 column near [expr { $x / double($::dbu) }] for $net"
}

# the m6 track nearest y, at or beyond it in the direction sign, whose wire
# from x0 to x1 is free and apart from the net's other rows
proc free_row { net y x0 x1 { sign -1 } { rows {} } } {
  global grid
  set y6 [nearest $grid(M6) $y]
  for { set step 0 } { $step < 200 } { incr step } {
    set candidate [expr { $y6 + $sign * $step * 64 }]
    if { [apart $rows $candidate] &&
         ![clashes M6 [wire_box [list $x0 $candidate] [list $x1 $candidate]] $net] } {
      return $candidate
    }
  }
  error "htree_draw.tcl: no free m6 row near [expr { $y / double($::dbu) }] for $net"
}

proc driver_and_loads { net } {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_square { net point } {
  global half
  lassign $point x y
  lappend ::drawn(M6) [list [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }] $net]
}

# Base route of a net: the driver's stack rises to its m6 row, an m7 column
# runs to the net's lane on m6, the lane runs past every load, and a column
# from the lane reaches each load's row. The lane lies nearest the primary
# load's row on the side of the driver. Returns the plan of the net.
proc net_access { net_name } {
  set net [$::block findNet $net_name]
  lassign [driver_and_loads $net] driver loads
  set source [access $net_name $driver]
  register_square $net_name $source
  set sinks {}
  foreach load $loads {
    set point [access $net_name $load]
    register_square $net_name $point
    lappend sinks [list [iterm_name $load] $point]
  }
  return [list $source $sinks]
}

proc plan_net { net_name primary_name } {
  lassign $::access_points($net_name) source sinks
  set primary [lindex [lsearch -inline -index 0 $sinks $primary_name] 1]
  set sign [expr { [lindex $source 1] >= [lindex $primary 1] ? 1 : -1 }]

  set xs [lmap sink $sinks { lindex $sink 1 0 }]
  set rows [concat [list [lindex $source 1]] [lmap sink $sinks { lindex $sink 1 1 }]]
  set x_low [tcl::mathfunc::min [lindex $source 0] {*}$xs]
  set x_high [tcl::mathfunc::max [lindex $source 0] {*}$xs]
  set lane [free_row $net_name [lindex $primary 1] [expr { $x_low - 2000 }] [expr { $x_high + 2000 }] $sign $rows]
  set source_column [free_column $net_name [lindex $source 0] [lindex $source 1] $lane]
  set all_columns [list $source_column]
  set columns {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    set column [free_column $net_name $x $lane $y $all_columns]
    lappend columns $column
    lappend all_columns $column
  }
  set lane [free_row $net_name $lane [tcl::mathfunc::min {*}$all_columns] [tcl::mathfunc::max {*}$all_columns] $sign $rows]

  # register the base wires so that later nets keep clear of them
  set paths {}
  foreach sink $sinks column $columns {
    lassign [lindex $sink 1] x y
    set points [list $source [list $source_column [lindex $source 1]] [list $source_column $lane] \
      [list $column $lane] [list $column $y] [list $x $y]]
    foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
      if { $p ne $q } {
        lappend ::drawn([segment_layer $p $q]) [concat [wire_box $p $q] [list $net_name]]
      }
    }
    lappend paths [list [lindex $sink 0] $points]
  }
  return [dict create net $net_name source $source source_column $source_column lane $lane \
    paths $paths primary $primary_name]
}

proc primary_length { plan } {
  set points [lindex [lsearch -inline -index 0 [dict get $plan paths] [dict get $plan primary]] 1]
  return [path_length $points]
}

# Teeth that lengthen a net by extra, each two legs of one depth across a
# straight run of its common part: along the lane ("lane") or along the
# driver's column ("column"), to the side given by sign.
proc add_teeth { plan extra where sign max_depth } {
  global pitch
  set net [dict get $plan net]
  set teeth [expr { max(1, int(ceil($extra / (2.0 * $max_depth)))) }]
  set depth [expr { 64 * int(round($extra / (2.0 * $teeth) / 64.0)) }]
  if { $depth < $pitch } {
    return $plan
  }
  set source [dict get $plan source]
  set column [dict get $plan source_column]
  set lane [dict get $plan lane]
  set columns [lmap path [dict get $plan paths] { lindex $path 1 3 0 }]
  if { $where eq "lane" } {
    # from the driver's column towards the nearest load column
    set nearest [lindex [lsort -command [list apply {{c a b} {expr { abs($a - $c) - abs($b - $c) }}} $column] $columns] 0]
    set direction [expr { $nearest >= $column ? 1 : -1 }]
    set start $column
    set stop $nearest
  } else {
    set direction [expr { $lane >= [lindex $source 1] ? 1 : -1 }]
    set start [lindex $source 1]
    set stop $lane
  }
  set span [expr { abs($stop - $start) }]
  set position 2000
  set inserted {}
  while { [llength $inserted] < $teeth && $position + $pitch + 2000 < $span } {
    set a [expr { $start + $direction * $position }]
    set b [expr { $a + $direction * $pitch }]
    if { $where eq "lane" } {
      set a [nearest $::grid(M7) $a]
      set b [expr { $a + $direction * $pitch }]
      set points [list [list $a $lane] [list $a [expr { $lane + $sign * $depth }]] \
        [list $b [expr { $lane + $sign * $depth }]] [list $b $lane]]
    } else {
      set a [nearest $::grid(M6) $a]
      set b [expr { $a + $direction * $pitch }]
      set points [list [list $column $a] [list [expr { $column + $sign * $depth }] $a] \
        [list [expr { $column + $sign * $depth }] $b] [list $column $b]]
    }
    if { [path_free $points $net] } {
      lappend inserted $points
      foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
        lappend ::drawn([segment_layer $p $q]) [concat [wire_box $p $q] [list $net]]
      }
      set position [expr { $position + 2 * $pitch }]
    } else {
      set position [expr { $position + 1000 }]
    }
  }
  if { [llength $inserted] < $teeth } {
    error "htree_draw.tcl: room for [llength $inserted] of $teeth teeth on $net"
  }

  # the teeth go into every path between the two ends of the run
  set paths {}
  foreach path [dict get $plan paths] {
    lassign $path name points
    set head [lrange $points 0 [expr { $where eq "lane" ? 2 : 1 }]]
    set tail [lrange $points [expr { $where eq "lane" ? 3 : 2 }] end]
    set middle {}
    foreach tooth $inserted {
      set middle [concat $middle $tooth]
    }
    lappend paths [list $name [concat $head $middle $tail]]
  }
  dict set plan paths $paths
  return $plan
}

proc room { lane } {
  set core [$::block getCoreArea]
  set up [expr { [$core yMax] - $lane }]
  set down [expr { $lane - [$core yMin] }]
  return [expr { $up >= $down ? [list 1 $up] : [list -1 $down] }]
}

# nets of the tree by level, the slices' leaves first, since their lanes
# lie on the slices' pin rows
set levels [dict create trunk {} leaf {}]
foreach net [$block getNets] {
  if { [regexp {^htree_(trunk|leaf)_} [$net getName] -> level] } {
    dict lappend levels $level [$net getName]
  }
}
proc to_block { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      return $iterm
    }
  }
  return NULL
}
proc farthest_load { net } {
  lassign [driver_and_loads $net] driver loads
  lassign [$driver getAvgXY] found x y
  set best NULL
  set distance -1
  foreach load $loads {
    lassign [$load getAvgXY] found lx ly
    if { abs($lx - $x) + abs($ly - $y) > $distance } {
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      set best $load
    }
  }
  return $best
}

set order {}
foreach name [dict get $levels leaf] {
  if { [to_block [$block findNet $name]] ne "NULL" } {
    lappend order $name
  }
}
foreach name [concat [dict get $levels trunk] [dict get $levels leaf]] {
  if { $name ni $order } {
    lappend order $name
  }
}

foreach name $order {
  set access_points($name) [net_access $name]
}
set plans [dict create]
foreach name $order {
  set net [$block findNet $name]
  set primary [to_block $net]
  if { $primary eq "NULL" } {
    set primary [farthest_load $net]
  }
  dict set plans $name [plan_net $name [iterm_name $primary]]
}

# Every net of a level is as long as the longest to its primary load. The
# centre's trunk has its teeth in the crowded top region, where it carries
# more capacitance and its slower edge slows its node buffers too, so it is
# drawn shorter by HTREE_CENTER_FOLD; a wire, unlike a delay cell, keeps
# that match at every corner.
set htree_lengths [dict create]
dict for { level names } $levels {
  set target 0
  foreach name $names {
    set target [expr { max($target, [primary_length [dict get $plans $name]]) }]
  }
  foreach name $names {
    set plan [dict get $plans $name]
    set goal $target
    if { $level eq "trunk" && [string match *_center $name] } {
      set goal [expr { $target * $::env(HTREE_CENTER_FOLD) }]
    }
    set extra [expr { $goal - [primary_length $plan] }]
    if { $extra >= 128 } {
      set columns [lmap path [dict get $plan paths] { lindex $path 1 3 0 }]
      set run [tcl::mathfunc::min {*}[lmap column $columns { expr { abs($column - [dict get $plan source_column]) } }]]
      if { $run >= 10000 } {
        lassign [room [dict get $plan lane]] sign space
        set plan [add_teeth $plan $extra lane $sign [expr { 0.8 * $space }]]
      } else {
        set plan [add_teeth $plan $extra column -1 [expr { min(100000, 0.8 * ([dict get $plan source_column] - [[$block getCoreArea] xMin])) }]]
      }
      dict set plans $name $plan
    }
    foreach path [dict get $plan paths] {
      lassign $path load points
      dict set htree_lengths $name $load [expr { [path_length $points] / double($dbu) }]
    }
  }
}

foreach name $order {
  foreach path [dict get $plans $name paths] {
    draw_path $name [lindex $path 1]
  }
}

# Same-net spacing of the drawing. Once the wires of each row and column
# are merged, two m6 or m7 shapes that still touch would form a union that
# is not a rectangle, so every pair must keep the full spacing.
set cut_spacing 34
set faults {}
foreach name $order {
  set merged [net_shapes [dict get $shapes $name]]
  foreach { kind space } [list M6 $clearance(M6) M7 $clearance(M7) V5 $cut_spacing V6 $cut_spacing] {
    set boxes [lsearch -all -inline -index 0 $merged $kind]
    for { set i 0 } { $i < [llength $boxes] } { incr i } {
      lassign [lindex $boxes $i] _ x0 y0 x1 y1
      foreach other [lrange $boxes [expr { $i + 1 }] end] {
        lassign $other _ a0 b0 a1 b1
        set dx [expr { max(0, $a0 - $x1, $x0 - $a1) }]
        set dy [expr { max(0, $b0 - $y1, $y0 - $b1) }]
        if { $dx * $dx + $dy * $dy < $space * $space } {
          lappend faults [format "%s %s (%.3f %.3f) (%.3f %.3f) against (%.3f %.3f) (%.3f %.3f)" $name $kind \
            {*}[lmap value [list $x0 $y0 $x1 $y1 $a0 $b0 $a1 $b1] { expr { $value / double($dbu) } }]]
        }
      }
    }
  }
}
if { [llength $faults] } {
  error "htree_draw.tcl: [llength $faults] same-net spacing faults in the drawing:\n[join $faults \n]"
}

dict for { name loads } $htree_lengths {
  dict for { load length } $loads {
    puts [format "htree_draw.tcl: %-22s to %-32s %8.3f um" $name $load $length]
  }
}

# the tree alone extracted for the repairs' pricing (htree_parasitics.tcl),
# before anything else is routed
foreach name $order {
  make_wire $name [dict get $shapes $name]
}
define_process_corner -ext_model_index 0 X
suppress_message RCX 570
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
unsuppress_message RCX 570
write_spef -nets [get_nets $order] $::env(RESULTS_DIR)/4_cts_htree.spef

foreach name $order {
  make_special $name [dict get $shapes $name]
}
puts "htree_draw.tcl: [llength $order] nets drawn and held as special wires"
