set corner $::env(HANDOFF_CORNER)
set cell $::env(HANDOFF_CELL)
set_thread_count $::env(HANDOFF_THREADS)

define_corners $corner
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_db $::env(HANDOFF_ODB)

# netlist
if { [info exists ::env(HANDOFF_NETLIST)] } {
  write_verilog -remove_cells $::env(HANDOFF_PHYSICAL_CELLS) $::env(HANDOFF_NETLIST)
}

# the parasitics that the level's sign-off extracted at this corner, read
# ahead of the constraints, whose port budgets count from the mean clock
# arrival on the parasitics then loaded
read_spef $::env(HANDOFF_SPEF)

# constraints without driving cells, which the model writer would add to every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]
puts "setup worst slack [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]] ps, hold [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]] ps at $corner"

# clock arrival at the register clock pins and at the H-tree's taps, the
# loads at the ends of its leaves, the slices' clock pins among them
set clock_report [open $::env(HANDOFF_CLOCK) w]
puts $clock_report "corner $corner"
set taps [get_pins -quiet -of_objects [get_nets -quiet htree_leaf_*] -filter "direction == input"]
foreach tap $taps {
  puts $clock_report [format "tap %s %.1f ps" [get_full_name $tap] [get_property $tap arrival_max_rise]]
}
foreach {kind pins} [list registers [all_registers -clock_pins] taps $taps slices [get_pins -quiet u_slice*/clk]] {
  set arrivals {}
  foreach pin $pins {
    if { $kind eq "registers" && [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] } {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $clock_report [format "%s %d latest arrival %.1f ps, earliest %.1f ps, spread %.1f ps" \
      $kind [llength $arrivals] $latest $earliest [expr { $latest - $earliest }]]
  }
}
close $clock_report

# the chip's tree reaches the clock pin, so the view holds no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${cell}_$corner -cell_name $cell $::env(HANDOFF_VIEW)
puts "view $::env(HANDOFF_VIEW) written"
