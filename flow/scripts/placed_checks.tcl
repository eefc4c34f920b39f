read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures 0

proc failure { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# macros: placed, fixed, inside the die and on the manufacturing grid, no overlap
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    failure "macro $name lies outside the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    failure "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      failure "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every cell and macro placed legally
if { [catch { check_placement -verbose } message] } {
  failure "check_placement: $message"
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { $open_supplies < 10 } {
        failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies > 10 } {
  failure "[expr { $open_supplies - 10 }] more supply pins off their nets"
}

# every endpoint constrained, no combinational loop
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints -loops > $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT)]
set findings [string trim [read $report]]
close $report
if { $findings ne "" } {
  failure "check_setup: [lindex [split $findings \n] 0]"
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
if { $failures } {
  exit 1
}
