source $::env(SCRIPTS_DIR)/util.tcl

# The ECO script puts a BUFx12f after a hold delay cell whose output is over
# the slew limit, and the delay cell then drives that buffer's large input
# alone: after two rounds sign-off read four such buffers' inputs at 0.323
# ns at SS. Each buffer fed alone by a delay cell and still over the limit
# here takes the smallest buffer of its kind that keeps its own output
# under the limit.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
remove_fillers

set block [ord::get_db_block]
set summary [open $::env(ECO_REPORT) w]
proc record { name value } {
  global summary
  puts "top_eco_slew.tcl: $name $value"
  puts $summary "$name $value"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_3_eco_slew.spef
read_spef $::env(OBJECTS_DIR)/5_3_eco_slew.spef
set ::clock_tree_built 1
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]

# pins over the constraints' limit, or over a slew in ps above it
proc over_limit { { above 0 } } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew] && $slew > $above } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set over [over_limit]
record before_limit_pins [llength $over]

# buffers fed alone by a hold delay cell
proc resize_after_delay_cells { over } {
  global block
  set changed {}
  foreach pin $over {
    set inst [$block findInst [file dirname $pin]]
    if { $inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [file tail $pin] ne "A" } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
    if { ![string match HB* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2 } {
      continue
    }
    regexp {(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavor
    set original [[$inst getMaster] getName]
    foreach size { 2 3 4f 6f 8 10 } {
      replace_cell [get_cells [$inst getName]] [get_lib_cells BUFx$size$flavor]
      set now [over_limit]
      set loads_over 0
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"] {
        if { [lsearch -exact $now [get_full_name $load]] >= 0 } {
          incr loads_over
        }
      }
      if { $loads_over == 0 && [lsearch -exact $now $pin] < 0 } {
        break
      }
    }
    if { [[$inst getMaster] getName] ne $original } {
      record "resized [$inst getName]" "$original to [[$inst getMaster] getName]"
      lappend changed $inst
    }
  }
  return $changed
}

# A repeater that drives a pin over the cells' own limit of 320 ps steps
# up in size. The crossing wires between margin repeaters run on M6 and M7
# and can be routed far longer than the repeaters stand apart: sign-off
# read 0.412 ns at an ECO repeater fed over 236 um by a BUFx8. Pins between
# the tightened limit and the cells' are left, since rerouting a driver's
# nets moves its neighbours' wires and put others over. A size stays only
# if it puts no new pin over the tightened limit, its own input included.
# The crossing repeaters are held against repair and are freed for the
# change alone.
proc upsize_drivers { changed } {
  global block
  foreach pin [over_limit 320] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set original [[$driver getMaster] getName]
    if { ![regexp {^BUFx(\w+?)(_ASAP7_75t_\w+)$} $original -> size flavor] || [lsearch -exact $changed $driver] >= 0 } {
      continue
    }
    set before [over_limit]
    set kept $original
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach larger { 10 12f 16f 24 } {
      if { [string map {f ""} $larger] <= [string map {f ""} $size] } {
        continue
      }
      replace_cell [get_cells [$driver getName]] [get_lib_cells BUFx$larger$flavor]
      set now [over_limit]
      set new_pins 0
      foreach over_pin $now {
        if { [lsearch -exact $before $over_pin] < 0 } {
          incr new_pins
        }
      }
      if { $new_pins > 0 } {
        break
      }
      set kept BUFx$larger$flavor
      if { [lsearch -exact $now $pin] < 0 } {
        break
      }
    }
    replace_cell [get_cells [$driver getName]] [get_lib_cells $kept]
    $driver setDoNotTouch $held
    if { $kept ne $original } {
      record "resized [$driver getName]" "$original to $kept for $pin"
      lappend changed $driver
    }
  }
  return $changed
}

# Each round legalizes the resized cells alone and reroutes their nets.
# The later rounds take the repeaters whose loads the rerouting put over
# the cells' limit, three rounds at most.
for { set round 1 } { $round <= 3 } { incr round } {
  global_route -start_incremental
  set changed {}
  if { $round == 1 } {
    set changed [resize_after_delay_cells $over]
  }
  set changed [upsize_drivers $changed]
  if { [llength $changed] == 0 } {
    global_route -end_incremental
    break
  }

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
  record rerouted_nets [llength $rerouted]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_slew_drc.rpt -verbose 1
  check_placement

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  set over [over_limit]
  record "round $round limit_pins" $over
}
if { ![file exists $::env(ECO_SPEF)] } {
  write_spef $::env(ECO_SPEF)
}
record after_limit_pins [over_limit]
record after_setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
record after_hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
close $summary

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT)
