source $::env(SCRIPTS_DIR)/util.tcl

# both corners in one session, each with the same extracted parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(GREIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set summary [open $::env(ECO_REPORT) w]

proc extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc record { name value } {
  global summary
  puts "$name $value"
  puts $summary "$name $value"
}

# the timer answers in seconds
proc record_timing { when } {
  record ${when}_setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
  record ${when}_hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
  record ${when}_hold_tns_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd min] }]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  record ${when}_limit_violations [llength $pins]
  return $pins
}

# slew at a driver, and the worst slacks at its loads, in ps
proc record_driver { when inst } {
  set name [$inst getName]
  set worst_hold inf
  set worst_setup inf
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    set worst_hold [expr { min($worst_hold, [get_property $pin slack_min]) }]
    set worst_setup [expr { min($worst_setup, [get_property $pin slack_max]) }]
  }
  record "${when}_driver $name" "[[$inst getMaster] getName] slew [format %.1f [get_property [get_pins $name/Y] slew_max]]\
    hold [format %.1f $worst_hold] setup [format %.1f $worst_setup]"
  return $worst_hold
}

extract $::env(OBJECTS_DIR)/5_3_eco_before.spef
set over [record_timing before]

# A hold delay cell over the slew limit trades places with the buffer that
# feeds it alone. The buffer then drives the loaded net and the delay cell
# the light one, which keeps the hold that the delay cell was put in for.
# Any other violation stops the stage, to be looked at by hand.
set changed {}
set pairs {}
foreach pin $over {
  set driver [$block findInst [file dirname $pin]]
  if { $driver eq "NULL" || ![string match HB* [[$driver getMaster] getName]] } {
    error "slice_eco.tcl: no rule for the violation at $pin"
  }
  set feed [[$driver findITerm A] getNet]
  set buffer NULL
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "NULL" || [llength [$feed getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]] } {
    error "slice_eco.tcl: [$driver getName] is not fed by a buffer of its own"
  }
  set hold_before([$driver getName]) [record_driver before $driver]
  lappend pairs [list $driver $buffer]
  lappend changed $driver $buffer
}

# A setup miss at the slow corner whose path runs through hold delay cells
# had more delay put in for hold than the path can spare. The largest delay
# cell on it steps down one size, and the hold behind it is checked below.
set steps {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set largest ""
  set largest_size 0
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if { $cell eq "" } {
      continue
    }
    set master [get_property $cell ref_name]
    if { [regexp {^HB(\d)xp67} $master -> size] && $size > 1 && $size > $largest_size } {
      set largest [get_full_name $cell]
      set largest_size $size
    }
  }
  if { $largest eq "" } {
    error "slice_eco.tcl: no rule for the setup miss at [get_full_name [get_property $path_end endpoint]]"
  }
  if { [lsearch -exact $steps $largest] < 0 } {
    lappend steps $largest
  }
}
foreach name $steps {
  set inst [$block findInst $name]
  set hold_before($name) [record_driver before $inst]
  lappend changed $inst
}

global_route -start_incremental

foreach name $steps {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regexp {^HB(\d)xp67(.*)$} $master -> size flavor
  set smaller HB[expr { $size - 1 }]xp67$flavor
  record "resized $name" "$master to $smaller"
  replace_cell [get_cells $name] [get_lib_cells $smaller]
}

foreach pair $pairs {
  lassign $pair driver buffer
  set flavor [regsub {^HB\dxp67} [[$driver getMaster] getName] {}]
  record "resized [$driver getName]" "[[$driver getMaster] getName] to BUFx2$flavor"
  record "resized [$buffer getName]" "[[$buffer getMaster] getName] to HB4xp67$flavor"
  replace_cell [get_cells [$driver getName]] [get_lib_cells BUFx2$flavor]
  replace_cell [get_cells [$buffer getName]] [get_lib_cells HB4xp67$flavor]
}

# legalize the resized cells alone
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

# reroute the nets of the resized cells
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
record rerouted_nets [llength $rerouted]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
check_placement

extract $::env(RESULTS_DIR)/5_3_eco.spef
set over [record_timing after]
if { [llength $over] > 0 } {
  error "slice_eco.tcl: limits still broken at $over"
}
foreach name [concat [lmap pair $pairs { [lindex $pair 0] getName }] $steps] {
  set driver [$block findInst $name]
  set hold [record_driver after $driver]
  if { $hold < min($hold_before($name), $::env(HOLD_SLACK_MARGIN)) } {
    error "slice_eco.tcl: hold behind $name fell to [format %.1f $hold] ps"
  }
}
close $summary

# filler cells as the flow places them, since its own fill step reads 5_2_route.odb
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_eco.odb
