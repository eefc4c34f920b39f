# the flow sources its hooks inside a procedure
global block spans least clock_nets

set block [ord::get_db_block]

# A net crosses the hardened blocks when its pins lie so far apart along
# the strip that its wire must pass over blocks for CROSSING_MIN_LENGTH or
# more: a net from one side of a block to the other, or from a channel to a
# far pin of the block beside it. The margins beside the blocks are a few
# rows high, so such wires run on the layers above the blocks (M6 and M7),
# and the estimates must price them there.
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq $::env(CROSSED_BLOCK) } {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

# clock nets are left to the clock tree
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port ne "NULL" && [$port getNet] ne "NULL" } {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

set least [expr { round($::env(CROSSING_MIN_LENGTH) * [$block getDbUnitsPerMicron]) }]

proc span_of { xs } {
  global spans
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set over 0
  foreach span $spans {
    lassign $span left right
    set over [expr { $over + max(0, min($east, $right) - max($west, $left)) }]
  }
  return $over
}

proc pin_x { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [expr { $found ? $x : [lindex [[$iterm getInst] getLocation] 0] }]
}

# A gate that feeds one far register alone, such as a bit of a return mux,
# moves to that register, so that only its inputs cross the slices and not
# its output as well as the select that reaches it.
proc pull_far_gates {} {
  global block least
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver eq "NULL" || [llength $loads] != 1 } {
      continue
    }
    set gate [$driver getInst]
    set register [[lindex $loads 0] getInst]
    if { [$gate getGroup] ne "NULL" || [[$gate getMaster] getType] eq "BLOCK"
         || [regexp {DF|BUF|INV} [[$gate getMaster] getName]] || ![string match *DF* [[$register getMaster] getName]] } {
      continue
    }
    if { [span_of [list [pin_x $driver] [pin_x [lindex $loads 0]]]] >= $least } {
      $gate setLocation {*}[$register getLocation]
      incr moved
    }
  }
  puts "crossing_nets.tcl: $moved gates moved to the far register that they feed"
}

proc crossing_net_list {} {
  global block least clock_nets
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets } {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      lappend xs [pin_x $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xMin]
    }
    if { [llength $xs] >= 2 && [span_of $xs] >= $least } {
      lappend nets [$net getName]
    }
  }
  puts "crossing_nets.tcl: [llength $nets] nets pass over a $::env(CROSSED_BLOCK) for $::env(CROSSING_MIN_LENGTH) um or more"
  return $nets
}
