# the flow sources its hooks inside a procedure
global block dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A port buffer joins the fence of the registers that it feeds, and moves
# next to its pin, because global placement put it in before the fences
# were known to it. The registers that it feeds move to the same place, so
# that a pixel register stands between its port and the slice pin below.
# The detailed placer then legalizes them inside the fence.
set joined 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net eq "NULL" || [$port getIoType] ne "INPUT" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL" } {
    continue
  }
  set group NULL
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set reader [$iterm getInst]
    if { $reader ne $buffer && [$reader getGroup] ne "NULL" } {
      set group [$reader getGroup]
      break
    }
  }
  if { $group eq "NULL" } {
    continue
  }
  $group addInst $buffer
  set area [lindex [[$group getRegion] getBoundaries] 0]
  set pin [$port getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$area xMin]), [$area xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$area yMin]), [$area yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set reader [$iterm getInst]
    if { [$reader getGroup] eq $group && [string match *DF* [[$reader getMaster] getName]] } {
      $reader setLocation $x $y
    }
  }
  incr joined
}
puts "port_buffers.tcl: $joined port buffers moved into the fences of their registers"
