source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(GREIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# global route of the placed design, clocks still ideal
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing

set summary [open $::env(REPORT_SUMMARY) w]
proc record { name value } {
  global summary
  puts "$name $value"
  puts $summary "$name $value"
}

record corner $::env(CORNERS)
record setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
record setup_tns_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PATHS)

# where the routes of the nets over the slices went
source [file join [file dirname [info script]] crossing_nets.tcl]
set ::crossing_nets [crossing_net_list]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set length {}
foreach name $::crossing_nets {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if { ![info exists length($layer)] } {
      set length($layer) 0.0
    }
    set length($layer) [expr { $length($layer) + max([$box dx], [$box dy]) / double($dbu) }]
  }
}
record crossing_nets [llength $::crossing_nets]
foreach layer [lsort [array names length]] {
  record crossing_guide_um_$layer [format %.0f $length($layer)]
}
close $summary
