source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(REPORT_STAGE)
set routed [regexp {^(5_2|6)_} $stage]
set global_routes [string match 5_1_* $stage]
set tree_built [expr { ![string match {[23]_*} $stage] }]

# The constraints are read afresh rather than from the stage, whose copy
# names the slow corner's library in its driving cells.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built $tree_built
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed parasitics come before the constraints, whose port budgets count
# from the registers' mean clock arrival on the parasitics then loaded, as
# sign-off's do; read before them, the register taken at the top arrived
# about 45 ps before sign-off's (runs/handoff_timing.rst).
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
}
read_sdc $::env(GREIP_SDC)

# parasitics as far as the stage has wires
if { $tree_built } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if { $global_routes } {
  estimate_parasitics -global_routing
} elseif { !$routed } {
  estimate_parasitics -placement
}

# the drawn H-tree stays special wires until detailed routing, priced from its extraction
set htree_spef $::env(RESULTS_DIR)/4_cts_htree.spef
if { !$routed && $tree_built && [file exists $htree_spef] } {
  read_spef $htree_spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORT_SUMMARY) w]

proc record { name value } {
  global summary
  puts "$name $value"
  puts $summary "$name $value"
}

# timing at the one corner loaded; the constraints carry the derates and the uncertainty
record stage $stage
record corner $::env(CORNERS)
# the timer answers in seconds
record setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
record setup_tns_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
record hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
record hold_tns_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd min] }]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_PATHS)
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $::env(REPORT_CHECKS)

# late clock latency at the register clock pins, from the clock port;
# skew is the spread of those latencies
if { $tree_built } {
  foreach kind { registers memories } {
    set earliest($kind) inf
    set latest($kind) -inf
  }
  foreach pin [all_registers -clock_pins] {
    set kind [expr { [get_property [get_cells -of_objects $pin] is_memory] ? "memories" : "registers" }]
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set earliest($kind) [expr { min($earliest($kind), $arrival) }]
      set latest($kind) [expr { max($latest($kind), $arrival) }]
    }
  }
  record register_latency_ps "[format %.1f $earliest(registers)] [format %.1f $latest(registers)]"
  record register_skew_ps [format %.1f [expr { $latest(registers) - $earliest(registers) }]]
  record memory_latency_ps "[format %.1f $earliest(memories)] [format %.1f $latest(memories)]"
  report_clock_latency -digits 1 >> $::env(REPORT_CHECKS)
}

# utilization by the plan's rule: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match FILLER* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  # hold repair names its cells hold<n>
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
  }
}
record cells $cells
record cell_area_um2 [format %.1f $cell_area]
record macro_area_um2 [format %.1f $macro_area]
record core_area_um2 [format %.1f $core_area]
record utilization_pct [format %.1f [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
record slvt_pct [format %.1f [expr { 100.0 * $slvt / max($cells, 1) }]]
record hold_buffers $hold_cells
record hold_buffer_area_um2 [format %.1f $hold_area]
record hold_buffer_share_pct [format %.2f [expr { 100 * $hold_area / max($cell_area, 1e-9) }]]

# overflow of global placement, or of global routing once there are routes;
# the router counts its overflow against capacity derated by the layer
# adjustments, and says whether the tracks themselves still have room
if { $global_routes || $routed } {
  set overflow 0
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  foreach line [split [read $log] \n] {
    if { [regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$} $line -> edges tracks rest] } {
      set overflow "$tracks tracks on $edges gcell edges, [expr { [string match {all have free*} $rest] ? "none" : "some" }] beyond the tracks"
    }
  }
} else {
  set overflow unknown
  set log [open $::env(LOG_DIR)/3_3_place_gp.log]
  foreach line [split [read $log] \n] {
    regexp {Final overflow: ([0-9.]+)} $line -> overflow
  }
}
close $log
record overflow $overflow

if { $routed } {
  set violations unknown
  set log [open $::env(LOG_DIR)/5_2_route.log]
  foreach line [split [read $log] \n] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  close $log
  record drc_violations $violations
}

close $summary
if { [info exists ::env(REPORT_DEF)] } {
  write_def $::env(REPORT_DEF)
}
