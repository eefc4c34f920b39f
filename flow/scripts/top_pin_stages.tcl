# the flow sources its hooks inside a procedure
global block dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each register fenced in a margin over or under a slice moves straight to
# the slice pin that it drives, with the inverters and buffers between them;
# the detailed placer then legalizes them inside the fence. Global placement
# left some pixel registers a hundred microns along the margin, where the
# wire to the pin ran over the slice. The channels' registers stay where
# placement put them.
set moved 0
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] ne $::env(CROSSED_BLOCK) } {
    continue
  }
  foreach pin [$slice getITerms] {
    if { ![$pin isInputSignal] || [$pin getNet] eq "NULL" } {
      continue
    }
    set chain {}
    set register NULL
    set net [$pin getNet]
    while { $net ne "NULL" && [llength $chain] < 8 } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" } {
        break
      }
      set master [[$driver getMaster] getName]
      lappend chain $driver
      if { [string match *DF* $master] } {
        set register $driver
        break
      }
      if { ![regexp {^(BUF|INV)} $master] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if { $register eq "NULL" || [$register getGroup] eq "NULL" } {
      continue
    }
    set area [lindex [[[$register getGroup] getRegion] getBoundaries] 0]
    lassign [$pin getAvgXY] found pin_x pin_y
    if { $pin_x < [$area xMin] || $pin_x > [$area xMax] } {
      continue
    }
    foreach cell $chain {
      if { [$cell getGroup] ne [$register getGroup] } {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      set x [expr { min(max($pin_x - $width / 2, [$area xMin]), [$area xMax] - $width) }]
      set y [expr { min(max([lindex [$cell getLocation] 1], [$area yMin]), [$area yMax] - $height) }]
      $cell setLocation $x $y
    }
    incr moved
  }
}
puts "top_pin_stages.tcl: $moved fenced registers moved to the slice pins that they drive"
