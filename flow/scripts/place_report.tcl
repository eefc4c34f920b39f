source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORT_SUMMARY) w]

proc record { name value } {
  global summary
  puts "$name $value"
  puts $summary "$name $value"
}

# timing: the constraints carry the 5 % derates and the uncertainty
set corner $::env(CORNERS)
record corner $corner
# the timer answers in seconds
record setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
record setup_tns_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
record hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PATHS)
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $::env(REPORT_CHECKS)

# utilization by the plan's rule: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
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
}
record cells $cells
record cell_area_um2 [format %.1f $cell_area]
record macro_area_um2 [format %.1f $macro_area]
record core_area_um2 [format %.1f $core_area]
record utilization_pct [format %.1f [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
record slvt_pct [format %.1f [expr { 100.0 * $slvt / max($cells, 1) }]]

# overflow at the end of global placement
set overflow unknown
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $log] \n] {
  regexp {Final overflow: ([0-9.]+)} $line -> overflow
}
close $log
record overflow $overflow

close $summary
write_def $::env(RESULTS_DIR)/$::env(REPORT_STAGE).def
