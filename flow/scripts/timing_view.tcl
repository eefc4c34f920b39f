source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)

# one corner only, so that every arc of the view is that corner's
if { [llength $::env(CORNERS)] != 1 } {
  error "timing_view.tcl: give exactly one corner, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# the views' constraints have no driving cells, which the model writer
# would add to every arc; port budgets count from the built tree
set ::clock_tree_built [expr { ![string match {[23]_*} $stage] }]
source $::env(PLATFORM_DIR)/setRC.tcl
# Routed parasitics come before the constraints, whose port budgets count
# from the registers' mean clock arrival on the parasitics then loaded, as
# sign-off's do; read before them, the register taken at the top arrived
# about 45 ps before sign-off's (runs/handoff_timing.rst).
set routed [expr { [regexp {^(5_2|6)_} $stage] }]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
}
read_sdc $::env(VIEW_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if { !$routed } {
  if { [string match 5_1_* $stage] } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# the top's tree reaches the clock pin, so the view holds no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $view_corner -library_name greip_slice_$view_corner -cell_name greip_slice $::env(VIEW_LIBERTY)
