# Hold at the input ports of the routed slice, as sign-off times it, one
# corner at a time. With both corners in one session the port budgets
# count from the register nearest the mean arrival at both corners
# together; at the fast corner alone the nearest register is another,
# about 10 ps earlier in the strip slice, so the two-corner ECO read the
# hold of the feature read inputs that much better than sign-off did.
#
# ECO_PORT_MODE slow: the slow corner alone; writes the setup slack through
# each input port to ECO_PORT_SLACK.
# ECO_PORT_MODE fast: the fast corner alone; writes the register that the
# port budgets count from to ECO_PORT_REFERENCE.
# ECO_PORT_MODE repair: both corners, the port budgets counted from that
# register (read from ECO_PORT_REFERENCE into GREIP_PORT_REFERENCE), so that
# hold at the fast corner reads as
# in the fast corner's session. An input port whose hold slack is under
# ECO_PORT_HOLD_MARGIN ps has buffers or delay cells that it alone feeds
# resized, where the slow corner's setup slack through the port, as the
# slow session read it less what this session sees the step cost, leaves
# room; the cells are legalized alone, their nets routed, and the
# database written to ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ECO_PORT_MODE)
if { $mode ni {slow fast repair} } {
  error "eco_port_hold.tcl: no mode $mode"
}
if { $mode ne "repair" && [llength $::env(CORNERS)] != 1 } {
  error "eco_port_hold.tcl: give exactly one corner, not $::env(CORNERS)"
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc extract { spef } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# parasitics before the constraints, whose port budgets count from the
# registers' mean clock arrival on the parasitics then loaded
set ::clock_tree_built 1
extract $::env(OBJECTS_DIR)/5_4_port_hold_$mode.spef
if { $mode eq "repair" } {
  set in [open $::env(ECO_PORT_REFERENCE)]
  set ::env(GREIP_PORT_REFERENCE) [string trim [read $in]]
  close $in
}
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]

# the timer's worst slacks come in seconds, properties in the libraries'
# unit; the files and the report are in ps
proc ps { seconds } {
  return [format %.1f [expr { 1e12 * $seconds }]]
}
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set inputs [lsearch -all -inline -not -exact $inputs clk]

if { $mode eq "slow" } {
  set out [open $::env(ECO_PORT_SLACK) w]
  foreach name $inputs {
    set slack [get_property [get_ports $name] slack_max]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      continue
    }
    puts $out "$name [format %.1f $slack]"
  }
  close $out
  exit
}
if { $mode eq "fast" } {
  set reference [lindex [at_mean_arrival clk] end]
  set out [open $::env(ECO_PORT_REFERENCE) w]
  puts $out [get_full_name $reference]
  close $out
  puts "eco_port_hold.tcl: port budgets count from [get_full_name $reference] at the fast corner"
  exit
}
set report [open $::env(ECO_REPORT) w]
proc record { line } {
  global report
  puts $line
  puts $report $line
}

set setup [dict create]
set in [open $::env(ECO_PORT_SLACK)]
foreach line [split [string trim [read $in]] \n] {
  dict set setup [lindex $line 0] [lindex $line 1]
}
close $in

# properties come in the libraries' unit, ps
proc hold_of { name } {
  return [get_property [get_ports $name] slack_min]
}

set margin $::env(ECO_PORT_HOLD_MARGIN)
set setup_margin $::env(ECO_PORT_SETUP_MARGIN)
# The same ports are close to their setup limit at the slow corner, where
# a step costs three to seven times what it gains at the fast corner, so
# each port takes the smallest step that reaches the margin. The steps: a
# buffer or delay cell that the port alone feeds takes the next cell of
# BUFx2, HB1 to HB4, a stronger buffer BUFx2, or a low-threshold cell its
# regular twin, alone or with another such cell a size down. A step counts
# only while the slow corner's setup through the port, as the slow session
# read it less the loss that this session sees, stays at
# ECO_PORT_SETUP_MARGIN ps or more; where none reaches the margin, the
# largest such step is taken and the port tried again, four steps at
# most.
unset_dont_use [get_lib_cells */HB*]
set ladder {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# the buffers and delay cells that a port alone feeds, in a row from it
proc port_chain { name } {
  global block
  set chain {}
  set net [[$block findBTerm $name] getNet]
  while { $net ne "NULL" } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7} [[$inst getMaster] getName]] } {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# the cells that a chain cell may become in one step, and one size down
proc steps_of { master } {
  global ladder
  regexp {^(.*?)_ASAP7_75t_(\w+)$} $master -> cell flavor
  set steps {}
  set at [lsearch -exact $ladder $cell]
  if { $at >= 0 && $at < [llength $ladder] - 1 } {
    lappend steps [lindex $ladder $at+1]_ASAP7_75t_$flavor
  }
  if { [string match BUF* $cell] && $cell ne "BUFx2" } {
    lappend steps BUFx2_ASAP7_75t_$flavor
  }
  if { $flavor eq "L" } {
    lappend steps ${cell}_ASAP7_75t_R
  }
  return $steps
}
proc down_of { master } {
  global ladder
  regexp {^(.*?)_ASAP7_75t_(\w+)$} $master -> cell flavor
  set at [lsearch -exact $ladder $cell]
  if { $at < 2 } {
    return ""
  }
  return [lindex $ladder $at-1]_ASAP7_75t_$flavor
}

# the port's hold gain and its setup loss at the slow corner for a set of
# {inst cell} changes, each cell put back after
proc try_changes { name changes } {
  global hold setup_before
  set masters {}
  foreach change $changes {
    lassign $change inst cell
    lappend masters [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [get_lib_cells $cell]
  }
  set result [list [expr { [hold_of $name] - $hold }] [expr { $setup_before - [get_property [get_ports $name] slack_max] }]]
  foreach change $changes master $masters {
    replace_cell [get_cells [[lindex $change 0] getName]] [get_lib_cells $master]
  }
  return $result
}

set changed {}
set misses 0
record "before: setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps, with the fast corner's port budgets at both corners"
foreach name $inputs {
  set before [hold_of $name]
  if { $before >= $margin } {
    continue
  }
  if { ![dict exists $setup $name] } {
    record "no setup figure for $name, hold [format %.1f $before] ps"
    incr misses
    continue
  }
  set room [dict get $setup $name]
  set setup_before [get_property [get_ports $name] slack_max]
  set hold $before
  set steps {}
  for { set round 0 } { $round < 4 && $hold < $margin } { incr round } {
    # Each candidate alone, {gain changes}, within the setup room: one
    # cell a step up, or one a step up and another a size down, whose
    # difference can be smaller than any single step.
    set chain [port_chain $name]
    set options {}
    foreach inst $chain {
      foreach cell [steps_of [[$inst getMaster] getName]] {
        lappend options [list [list $inst $cell]]
        foreach other $chain {
          set smaller [down_of [[$other getMaster] getName]]
          if { $other ne $inst && $smaller ne "" } {
            lappend options [list [list $inst $cell] [list $other $smaller]]
          }
        }
      }
    }
    set candidates {}
    foreach changes $options {
      lassign [try_changes $name $changes] gain loss
      if { $gain > 0 && $room - $loss >= $setup_margin } {
        lappend candidates [list $gain $changes]
      }
    }
    set reaching [lsort -real -index 0 [lmap c $candidates { expr { [lindex $c 0] >= $margin - $hold ? $c : [continue] } }]]
    if { [llength $reaching] } {
      set step [lindex $reaching 0]
    } elseif { [llength $candidates] } {
      set step [lindex [lsort -real -decreasing -index 0 $candidates] 0]
    } else {
      break
    }
    foreach change [lindex $step 1] {
      lassign $change inst cell
      lappend steps "[$inst getName] [[$inst getMaster] getName] to $cell"
      replace_cell [get_cells [$inst getName]] [get_lib_cells $cell]
      if { [lsearch -exact $changed $inst] < 0 } {
        lappend changed $inst
      }
    }
    set hold [hold_of $name]
  }
  if { $hold < $margin } {
    incr misses
  }
  set left [expr { $room - ($setup_before - [get_property [get_ports $name] slack_max]) }]
  record "$name hold [format %.1f $before] to [format %.1f $hold] ps, setup at the slow corner $room to [format %.1f $left] ps: [expr { [llength $steps] ? [join $steps {; }] : {no step} }]"
}
record "cells resized [llength $changed], ports left under the margin $misses"

if { [llength $changed] } {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted $net] < 0 } {
        lappend rerouted $net
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  record "rerouted nets [llength $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_port_hold_drc.rpt -verbose 1
  check_placement
  filler_placement $::env(FILL_CELLS)
  check_placement

  # the ports again, on the routed result
  extract $::env(OBJECTS_DIR)/5_4_port_hold_after.spef
}
set worst inf
foreach name $inputs {
  set worst [expr { min($worst, [hold_of $name]) }]
}
record "after: worst hold at an input port [format %.1f $worst] ps, setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps, with the fast corner's port budgets at both corners"
close $report
write_db $::env(ECO_OUTPUT)
