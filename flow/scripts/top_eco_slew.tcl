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

proc over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set over [over_limit]
record before_limit_pins [llength $over]

global_route -start_incremental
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
  record "resized [$inst getName]" "$original to [[$inst getMaster] getName]"
  lappend changed $inst
}

# legalize the resized cells alone and reroute their nets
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
record after_limit_pins [over_limit]
record after_setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
record after_hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
close $summary

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT)
