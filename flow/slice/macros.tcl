# the flow sources its hooks inside a procedure
source [file join [file dirname [info script]] .. scripts straps.tcl]

global block dbu free core_left core_right core_bottom core_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# rows, west to east; the north row faces south (R90), the south row north (R270)
set north_row {fakeram_256x128 ingest fakeregfile_128x64 fakeregfile_128x64 fakeram_256x64}
set south_row {fakeram_256x128 fakeram_256x128 fakeram_256x64}
# the keep-outs are the rows that tapcell cuts around each memory
set channel 2.0
set pin_keepout $::env(MACRO_ROWS_HALO_Y)
set side_keepout $::env(MACRO_ROWS_HALO_X)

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

# width and height once turned by 90 degrees
proc turned_size { inst } {
  global dbu
  set master [$inst getMaster]
  return [list [expr { [$master getHeight] / double($dbu) }] [expr { [$master getWidth] / double($dbu) }]]
}

# nearest x, on the given side, that puts the strap column on a VDD strap
proc align { x width orient side } {
  global strap_pitch strap_phase strap_column
  if { $orient eq "R90" } {
    set shift [expr { $width - $strap_column }]
  } else {
    set shift $strap_column
  }
  set period [expr { $strap_pitch / 2 }]
  set steps [expr { ($x + $shift - $strap_phase) / $period }]
  set steps [expr { $side eq "east" ? ceil($steps - 1e-9) : floor($steps + 1e-9) }]
  return [expr { $strap_phase + $steps * $period - $shift }]
}

proc place_memory { inst x y orient } {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus LOCKED
}

proc keepout { x1 y1 x2 y2 } {
  global block dbu core_left core_right core_bottom core_top
  set x1 [expr { max($x1, $core_left) }]
  set x2 [expr { min($x2, $core_right) }]
  set y1 [expr { max($y1, $core_bottom) }]
  set y2 [expr { min($y2, $core_top) }]
  odb::dbBlockage_create $block [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
}

# north row: the partial-sum memory against the west edge, the holding and
# feature memories packed against the east edge, ingest in the space between
set split [lsearch $north_row ingest]
set x $core_left
foreach name [lrange $north_row 0 [expr { $split - 1 }]] {
  set inst [take $name]
  lassign [turned_size $inst] width height
  set x [align $x $width R90 east]
  lappend north_places $inst $x
  set x [expr { $x + $width + $channel }]
}
set x $core_right
foreach name [lreverse [lrange $north_row [expr { $split + 1 }] end]] {
  set inst [take $name]
  lassign [turned_size $inst] width height
  set x [align [expr { $x - $width }] $width R90 west]
  lappend north_places $inst $x
  set x [expr { $x - $channel }]
}
foreach { inst x } $north_places {
  lassign [turned_size $inst] width height
  # pin edge on an m4 track
  set y [expr { floor(($core_top - $height) / 0.048) * 0.048 }]
  place_memory $inst $x $y R90
  keepout [expr { $x - $side_keepout }] [expr { $y - $pin_keepout }] [expr { $x + $width + $side_keepout }] $core_top
}

# south row: the memories spread evenly over the width
set south [lmap name $south_row { take $name }]
set total 0.0
foreach inst $south {
  set total [expr { $total + [lindex [turned_size $inst] 0] }]
}
set gap [expr { ($core_right - $core_left - $total) / ([llength $south] - 1) }]
set x $core_left
set last [lindex $south end]
foreach inst $south {
  lassign [turned_size $inst] width height
  set place_x [align $x $width R270 [expr { $inst eq $last ? "west" : "east" }]]
  # pin edge on an m4 track
  set y [expr { ceil(($core_bottom + $height - 0.024) / 0.048) * 0.048 + 0.024 - $height }]
  place_memory $inst $place_x $y R270
  keepout [expr { $place_x - $side_keepout }] $core_bottom [expr { $place_x + $width + $side_keepout }] [expr { $y + $height + $pin_keepout }]
  set x [expr { $x + $width + $gap }]
}

foreach name [array names free] {
  if { [llength $free($name)] } {
    error "macros.tcl: [llength $free($name)] $name not placed by the floorplan"
  }
}
