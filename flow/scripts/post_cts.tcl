# the flow sources its hooks inside a procedure
global block

set block [ord::get_db_block]

# the ungated nets of the tree below a root net that carry the clock
# uncomplemented, through the tree's buffers and inverters
proc tree_nets { root } {
  set nets [list [list $root 0]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName] -> kind] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [list [$output getNet] [expr { $kind eq "INV" ? !$inverted : $inverted }]]
        }
      }
    }
  }
  set uncomplemented {}
  foreach entry $nets {
    lassign $entry net inverted
    if { !$inverted } {
      lappend uncomplemented $net
    }
  }
  return $uncomplemented
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Each memory gets a leaf of its own: a copy of the driver one level above
# the register leaf nearest to it, fed from the same net and placed beside
# it, so that the long wire to the memory loads the copy alone. Hung on the
# register leaf itself, the 25 fF pins made those registers late. One level
# up, the memory is clocked a stage ahead of the registers, which eases the
# 50 ps hold of its inputs and the setup of its 218 ps read.
set memories {}
foreach entry $::memory_clocks {
  lassign $entry inst mterm root
  dict lappend memories $inst [list $mterm $root]
}
dict for { inst pins } $memories {
  lassign [lindex $pins 0] mterm root
  set leaves {}
  foreach net [tree_nets $root] {
    if { [drives_registers $net] } {
      lappend leaves $net
    }
  }
  lassign [[$inst getITerm $mterm] getAvgXY] found pin_x pin_y
  set nearest NULL
  set best_distance inf
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $best_distance } {
        set nearest [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if { $nearest eq "NULL" } {
    error "post_cts.tcl: no register leaf of the tree for [$inst getName]"
  }
  set template $nearest
  if { [string match BUF* [[$nearest getMaster] getName]] } {
    foreach iterm [[[$nearest findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
        set template [$iterm getInst]
      }
    }
  }
  set master [$template getMaster]
  set name [regsub -all {\W} [$inst getName] _]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$name]
  set input [$template findITerm A]
  [$buffer findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst getITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation {*}[$template getLocation]
  $buffer setPlacementStatus PLACED
}
puts "post_cts.tcl: [dict size $memories] memories clocked from leaves of their own"
detailed_placement

# port budgets count from the clock arrival at the registers, so the
# constraints are read again now that the tree is built
set ::clock_tree_built 1
source $::env(GREIP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
