# the flow sources its hooks inside a procedure
global block dbu taps region_left region_right

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc htree_cell { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "htree_build.tcl: no cell $name"
  }
  return $master
}

proc htree_buffer { name master x y } {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# nets and cells take names of their own, so that a netlist written from the
# database keeps them apart
proc htree_net { name driver } {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# clock port and the sinks that it drives
set clock_port NULL
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_port [$block findBTerm [get_full_name $source]]
  }
}
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  error "htree_build.tcl: the clock has no port net"
}
set clock_net [$clock_port getNet]

# The slices' clock pins left the clock net with the memories' before the
# tree (pre_cts.tcl); they take their leaves here, and the memories join
# the register tree afterwards.
set slices {}
set memories {}
foreach entry $::memory_clocks {
  set inst [lindex $entry 0]
  if { [[$inst getMaster] getName] eq $::env(CROSSED_BLOCK) } {
    lappend slices $inst
  } else {
    lappend memories $entry
  }
}
set ::memory_clocks $memories
set sinks [$clock_net getITerms]
set slices [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $slices]
if { [llength $slices] != 4 } {
  error "htree_build.tcl: expected four $::env(CROSSED_BLOCK) on the clock, found [llength $slices]"
}

# nodes in the channels, root at the centre of the region
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north [expr { [$core yMax] - 2 * $row_height }]
lassign [lmap inst $slices { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }] slice0 slice1 slice2 slice3
set west_node [expr { ([lindex $slice0 1] + [lindex $slice1 0]) / 2.0 }]
set east_node [expr { ([lindex $slice2 1] + [lindex $slice3 0]) / 2.0 }]
set region_left [lindex $slice1 1]
set region_right [lindex $slice2 0]
set root [expr { ($region_left + $region_right) / 2.0 }]

proc pin_center { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set trunk_length 0
foreach node [list $west_node $east_node] {
  set trunk_length [expr { max($trunk_length, abs($node - $root)) }]
}
set leaf_length 0
foreach inst $slices node [list $west_node $west_node $east_node $east_node] {
  lassign [pin_center [$inst findITerm clk]] x y
  set leaf_length [expr { max($leaf_length, abs($x - $node) + abs($y - $north)) }]
}

# Every tap passes a root buffer, a trunk, a leaf buffer and a leaf. The
# centre's trunk and leaves fold inside the region, and each channel's own
# leaf (its stub) folds inside the channel, so that their wire matches the
# slices' at every corner, where delay cells would match one corner only.
set root_master [htree_cell $::env(HTREE_ROOT_CELL)]
set leaf_master [htree_cell $::env(HTREE_LEAF_CELL)]
set tap_master [htree_cell $::env(HTREE_TAP_CELL)]

set trunks {}
set leaves {}
set taps {}
set htree_cells {}
set region_width [expr { $region_right - $region_left }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]

# The folded wires need room for their teeth, so their far ends stand well
# apart: the centre's leaf buffers in the south-west corner of the region,
# the channels' taps halfway down their channels, away from the wires that
# crowd the channels' south ends. The centre's taps stand low enough that
# no leaf of theirs is longer than a slice's, since each level is drawn to
# its longest net.
set south [expr { [$core yMin] + $row_height }]
set center_tap_y [expr { $south + 20.0 * $dbu }]
set center_node [expr { $region_left + 2 * [$leaf_master getWidth] }]
set branches [list \
  west $west_node [list [list slice [lindex $slices 0]] [list slice [lindex $slices 1]] [list tap channel01 $west_node $middle_y]] \
  center $center_node [list \
    [list tap center_west [expr { $region_left + $region_width / 6.0 }] $center_tap_y] \
    [list tap center [expr { $region_left + $region_width / 2.0 }] $center_tap_y] \
    [list tap center_east [expr { $region_right - $region_width / 6.0 }] $center_tap_y]] \
  east $east_node [list [list slice [lindex $slices 2]] [list slice [lindex $slices 3]] [list tap channel23 $east_node $middle_y]]]

set offset [expr { -[$root_master getWidth] }]
foreach { branch node_x ends } $branches {
  set root_buffer [htree_buffer htree_root_$branch $root_master [expr { $root + $offset }] $north]
  set offset [expr { $offset + [$root_master getWidth] }]
  [$root_buffer findITerm A] connect $clock_net
  set trunk [htree_net htree_trunk_$branch $root_buffer]
  lappend trunks [$trunk getName]
  lappend htree_cells $root_buffer

  set leaf_y [expr { $branch eq "center" ? $south : $north }]
  set index 0
  foreach end $ends {
    set leaf_x [expr { $node_x + ($index - 1) * [$leaf_master getWidth] }]
    set leaf_buffer [htree_buffer htree_node_${branch}_$index $leaf_master $leaf_x $leaf_y]
    [$leaf_buffer findITerm A] connect $trunk
    set leaf [htree_net htree_leaf_${branch}_$index $leaf_buffer]
    lappend leaves [$leaf getName]
    lappend htree_cells $leaf_buffer
    if { [lindex $end 0] eq "slice" } {
      set slice [lindex $end 1]
      set pin [$slice findITerm clk]
      $pin disconnect
      $pin connect $leaf
      lassign [pin_center $pin] tap_x
      set end [list tap [string map {u_ ""} [$slice getName]] $tap_x $north]
    }
    lassign $end kind name tap_x tap_y
    set tap_buffer [htree_buffer htree_tap_$name $tap_master $tap_x $tap_y]
    [$tap_buffer findITerm A] connect $leaf
    lappend htree_cells $tap_buffer
    lappend taps [list $name $tap_buffer [htree_net clk_tap_$name $tap_buffer] $tap_x]
    incr index
  }
}

# Registers and clock gates go to the nearest tap of their part of the
# strip: west of the region, inside it or east of it. The top's registers
# over a slice, in margins a few rows high, have a tap of their own beside
# the slice's clock pin at the end of the slice's leaf; clocked from the
# channel, the far ones came several hundred ps late.
proc part_of_strip { x } {
  global region_left region_right
  return [expr { $x < $region_left ? -1 : ($x > $region_right ? 1 : 0) }]
}

proc nearest_tap { x } {
  global taps
  set best NULL
  set best_distance inf
  foreach tap $taps {
    lassign $tap name inst net tap_x
    if { [part_of_strip $x] != [part_of_strip $tap_x] } {
      continue
    }
    set distance [expr { abs($x - $tap_x) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A clock gate stands by its registers. Placement puts a gate by the logic
# of its enable, and some gates' registers lie far from it: those of
# u_center.u_stage2's return gate were placed 150 to 330 um east of the
# gate, so the gate's own tree carried the clock back across that span and
# its registers came 189 ps after the free ones of the same tap. Such a
# gate moves to the register nearest the middle of its registers, and is
# legalized with the tree's buffers below. The tree builder puts the root
# of a gate's tree at the middle of its registers, and an ICGx1 that stood
# 18 um from that root (u_pixel3's) drove the wire 16 ps slower at route
# than the placement's estimate, which put its registers 44 ps after the
# mean of the registers at the top's ports; so a gate moves once it stands
# more than 5 um away.
proc gated_registers { gate } {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match *DF* $master] } {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set moved 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL" } {
    continue
  }
  set registers [gated_registers $gate]
  if { [llength $registers] == 0 } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set mid_x [expr { $sum_x / [llength $registers] }]
  set mid_y [expr { $sum_y / [llength $registers] }]
  set nearest NULL
  set best inf
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $mid_x) + abs($y - $mid_y) }]
    if { $distance < $best } {
      set nearest $register
      set best $distance
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$nearest getLocation] x y
  if { abs($x - $gate_x) + abs($y - $gate_y) > 5.0 * $dbu } {
    $gate setLocation $x $y
    incr moved
    puts [format "htree_build.tcl: %s moves from (%.1f, %.1f) to its registers at (%.1f, %.1f)" [$gate getName] \
      [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}
puts "htree_build.tcl: $moved clock gates moved to their registers"

set counts {}
foreach iterm $sinks {
  lassign [pin_center $iterm] x y
  set net [nearest_tap $x]
  $iterm disconnect
  $iterm connect $net
  dict incr counts [$net getName]
}
dict for { name count } $counts {
  puts "htree_build.tcl: $name drives $count clock pins"
}

# A slice's tap stands by the slice's clock pin on the north edge and
# serves the top's registers and gates in both margins of the slice. Built
# as one tree, its root stood at the middle of its sinks, in the south
# margin, and the pixel stage's free registers in the north margin were
# clocked through it: over 300 um of wire and three buffers, 53 ps after
# the mean of the registers at the top's ports at sign-off. Such a tap
# therefore drives a branch buffer for each margin, at the middle of that
# margin's sinks; each branch gets a tree of its own, and the insertion
# step matches each branch to the slice's latency on its own
# (htree_insertion.tcl), since the two margins lie 120 um apart.
set branch_nets {}
set heads {}
foreach tap $taps {
  lassign $tap name tap_buffer net tap_x
  set sides [dict create north {} south {}]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [pin_center $iterm] x y
    dict lappend sides [expr { $y < $middle_y ? "south" : "north" }] $iterm
  }
  if { ![string match slice* $name] || [llength [dict get $sides north]] == 0 || [llength [dict get $sides south]] == 0 } {
    lappend heads [$tap_buffer getName]
    continue
  }
  dict for { side iterms } $sides {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [pin_center $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $iterms]
    set branch [htree_buffer htree_branch_${name}_$side $tap_master [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    [$branch findITerm A] connect $net
    set branch_net [htree_net clk_branch_${name}_$side $branch]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch_net
    }
    lappend branch_nets $branch_net
    lappend htree_cells $branch
    lappend heads [$branch getName]
    puts [format "htree_build.tcl: %s: %d sinks in the %s margin hang on %s at (%.1f, %.1f)" [$net getName] $count $side \
      [$branch getName] [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
  }
}

# The taps without branches, the branches and every clock gate below them
# get trees of their own. A tap with branches drives them directly: listed,
# its net got two buffers of the tree builder ahead of the branches, which
# the insertion step does not see (130 ps late at the tree stage).
set tree_nets {}
set tree_heads {}
foreach tap $taps {
  if { [lsearch -exact $heads [[lindex $tap 1] getName]] >= 0 } {
    lappend tree_heads [lindex $tap 2]
  }
}
foreach net [concat $tree_heads $branch_nets] {
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" } {
        lappend tree_nets [$gated getName]
      }
    }
  }
}
# HTREE_SUBTREE_NDR, when set, gives the trees below the taps their
# spacing rule; unset, the tree builder picks it
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets]
if { $::env(HTREE_SUBTREE_NDR) ne "" } {
  lappend ::env(CTS_ARGS) -apply_ndr $::env(HTREE_SUBTREE_NDR)
}
set ::htree_taps [lmap tap $taps { [lindex $tap 1] getName }]
set ::htree_heads $heads
set ::htree_slices [lmap inst $slices { $inst getName }]

# Wide wires and double spacing on the tree's own nets, which are drawn on
# m6 and m7 once the buffers stand (htree_draw.tcl). The layers' width
# tables allow 0.032 um and then 0.16 um.
create_ndr -name htree -width "M6:M7 $::env(HTREE_WIDTH)" -spacing {M6:M7 *2}
foreach name [concat $trunks $leaves] {
  assign_ndr -ndr htree -net $name
}

# legalized once and then held where they stand
detailed_placement
foreach inst $htree_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
foreach name [concat $trunks $leaves] {
  [$block findNet $name] setDoNotTouch 1
}
puts [format "htree_build.tcl: trunks of %.1f um, leaves of %.1f um, %d taps of the top, %d trees below them" \
  [expr { $trunk_length / double($dbu) }] [expr { $leaf_length / double($dbu) }] [llength $taps] [llength $tree_nets]]
