# the flow sources its hooks inside a procedure
source [file join [file dirname [info script]] .. scripts straps.tcl]

global block dbu free site core_left core_right

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# The memories stand in a row of columns along the north edge, each pin
# edge facing a logic tooth, over a logic band that spans the width.
# West to east: the tooth of ingest and the window, the holding memories,
# the tooth of the lanes between two partial-sum memories, the tooth of the
# third partial sum and requantize, and the feature memories. R0 puts the
# pins west and MY east. A tooth's number is its share of the free width.
set comb {
  {tooth 0.28}
  {column fakeregfile_128x64 2 R0}
  {column fakeram_256x128 1 MY}
  {tooth 0.36}
  {column fakeram_256x128 1 R0}
  {column fakeram_256x128 1 MY}
  {tooth 0.36}
  {column fakeram_256x64 2 R0}
}
set pin_keepout 2.0
set back_gap 1.0

# Stacked memories stand apart, because the router left an M4 spacing
# marker at the first pin of the upper of two abutting memories, against
# the obstruction of the lower one.
set stack_gap 0.48
set site 0.054
set m4_pitch 0.048

# memories by master, in instance-name order
set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
foreach inst $insts {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend free([$master getName]) $inst
  }
}

proc take { name } {
  global free
  if { ![info exists free($name)] || [llength $free($name)] == 0 } {
    error "macros.tcl: the netlist has no $name left for the floorplan"
  }
  set free($name) [lassign $free($name) inst]
  return $inst
}

proc master_size { name } {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# gaps: a pin edge keeps its keep-out from a tooth, two backs stand apart
set memory_width 0.0
set gaps 0.0
set previous edge
foreach item $comb {
  set kind [lindex $item 0]
  if { $kind eq "column" } {
    set memory_width [expr { $memory_width + [lindex [master_size [lindex $item 1]] 0] }]
    if { $previous eq "column" } {
      set gaps [expr { $gaps + $back_gap }]
    } elseif { $previous eq "tooth" } {
      set gaps [expr { $gaps + $pin_keepout }]
    }
  } elseif { $previous eq "column" } {
    set gaps [expr { $gaps + $pin_keepout }]
  }
  set previous $kind
}
set teeth [expr { $core_right - $core_left - $memory_width - $gaps }]

# The pin column keeps clear of the m5 straps, so that no strap covers the
# pins' via access: the memory moves a few sites, toward its back first.
proc clear_pins { x width orient } {
  global strap_width strap_pitch strap_pair strap_phase site core_left core_right
  set keep [expr { $strap_width / 2 + 0.15 }]
  set back [expr { $orient eq "R0" ? $site : -$site }]
  for { set step 0 } { $step < 33 } { incr step } {
    set move [expr { $step % 2 ? ($step + 1) / 2 : -$step / 2 }]
    set candidate [expr { $x + $move * $back }]
    if { $candidate < $core_left - 1e-6 || $candidate + $width > $core_right + 1e-6 } {
      continue
    }
    set pins [expr { $orient eq "R0" ? $candidate + 0.012 : $candidate + $width - 0.012 }]
    set free 1
    foreach center [list $strap_phase [expr { $strap_phase + $strap_pair }]] {
      set distance [expr { fmod($pins - $center, $strap_pitch) }]
      set distance [expr { min(abs($distance), $strap_pitch - abs($distance)) }]
      if { $distance < $keep } {
        set free 0
      }
    }
    if { $free } {
      return $candidate
    }
  }
  error "macros.tcl: no place near $x keeps the pins clear of the straps"
}

# columns flush with the core's top, their origins on the m4 track pitch
set x $core_left
set previous edge
foreach item $comb {
  set kind [lindex $item 0]
  if { $kind eq "tooth" } {
    if { $previous eq "column" } {
      set x [expr { $x + $pin_keepout }]
    }
    set x [expr { $x + [lindex $item 1] * $teeth }]
    set previous tooth
    continue
  }
  lassign $item kind name count orient
  lassign [master_size $name] width height
  if { $previous eq "tooth" } {
    set x [expr { $x + $pin_keepout }]
  } elseif { $previous eq "column" } {
    set x [expr { $x + $back_gap }]
  }
  set place_x [expr { $core_left + floor(($x - $core_left) / $site + 1e-6) * $site }]
  set place_x [clear_pins $place_x $width $orient]
  set y [expr { floor(($core_top - $count * $height - ($count - 1) * $stack_gap) / $m4_pitch + 1e-9) * $m4_pitch }]
  for { set index 0 } { $index < $count } { incr index } {
    set inst [take $name]
    $inst setOrient $orient
    $inst setLocation [expr { round($place_x * $dbu) }] [expr { round(($y + $index * ($height + $stack_gap)) * $dbu) }]
    $inst setPlacementStatus LOCKED
  }
  set x [expr { $place_x + $width }]
  set previous column
}
if { $x > $core_right + 1e-6 } {
  error "macros.tcl: the memory row ends at $x, beyond the core's edge at $core_right"
}

foreach name [array names free] {
  if { [llength $free($name)] } {
    error "macros.tcl: [llength $free($name)] $name not placed by the floorplan"
  }
}
