set_thread_count $::env(HANDOFF_THREADS)
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The project's constraints take the mode from the environment and their
# port budgets from the built tree. A written file must stand alone, so it
# is read with neither, and its propagated clock must come from the file.
set written [info exists ::env(HANDOFF_READ_BACK)]
if { !$written } {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
if { !$written } {
  set_propagated_clock [all_clocks]
}

set result [open $::env(HANDOFF_SLACK) w]
foreach {name kind} {setup max hold min} {
  set slack [format %.2f [expr { 1e12 * [sta::worst_slack_cmd $kind] }]]
  puts "$name worst slack $slack ps"
  puts $result "$name $slack"
}

# the mean clock arrival at the registers, from which the port budgets count
if { !$written } {
  puts $result "mean_arrival [format %.2f [mean_clock_arrival clk]]"
}
close $result

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}
