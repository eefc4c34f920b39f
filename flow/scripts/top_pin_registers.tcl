read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the register that drives a net, through buffers, inverters and delay cells
proc driving_register { net } {
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if { [string match *DF* $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# how far along the strip each register stands from the slice input pin
# that it drives, and whether it stands north or south of the slice
set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "greip_slice" } {
    lappend names [$inst getName]
  }
}

set out [open $::env(PIN_REGISTERS) w]
foreach name [lsort $names] {
  set slice [$block findInst $name]
  set box [$slice getBBox]
  foreach { group pattern } { pixels pix_* reset rst_n } {
    set count 0
    set farthest 0.0
    set far {}
    set sides {}
    set unregistered 0
    foreach iterm [$slice getITerms] {
      if { ![string match $pattern [[$iterm getMTerm] getName]] } {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if { $register eq "NULL" } {
        incr unregistered
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$register getLocation] x y
      set x [expr { $x + [[$register getMaster] getWidth] / 2 }]
      set distance [expr { abs($x - $pin_x) / double($dbu) }]
      set farthest [expr { max($farthest, $distance) }]
      if { $distance > 5.0 } {
        lappend far [format "%s:%.0f" [[$iterm getMTerm] getName] $distance]
      }
      if { $y >= [$box yMax] } {
        dict incr sides north
      } elseif { $y + [[$register getMaster] getHeight] <= [$box yMin] } {
        dict incr sides south
      } else {
        dict incr sides beside
      }
      incr count
    }
    puts $out [format "%s %s registers %d farthest_um %.2f sides {%s} unregistered %d beyond_5um {%s}" \
      $name $group $count $farthest $sides $unregistered $far]
  }
}
close $out
