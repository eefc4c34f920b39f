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

# the worst slack of each kind that sign-off reports: setup and hold at the
# registers' and memories' inputs, paths under a set_max_delay among them,
# and at the output ports; and the worst of the paths from the input ports
proc worst_ends { side args } {
  return [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$args]
}
foreach {side check} {max setup min hold} {
  set found {}
  foreach end [worst_ends $side] {
    if { [$end is_output_delay] } {
      set kind output_$check
    } elseif { [$end is_path_delay] || ([$end is_check] && [$end check_role] eq $check) } {
      set kind $check
    } else {
      continue
    }
    if { ![dict exists $found $kind] } {
      dict set found $kind [$end slack]
    }
  }
  set inputs [lmap port [all_inputs] { if { [get_full_name $port] eq "clk" } continue; set port }]
  set ends [worst_ends $side -from $inputs]
  if { [llength $ends] } {
    dict set found input_$check [[lindex $ends 0] slack]
  }
  foreach kind [list $check output_$check input_$check] {
    if { [dict exists $found $kind] } {
      set slack [format %.2f [expr { 1e12 * [dict get $found $kind] }]]
      puts "$kind worst path slack $slack ps"
      puts $result "${kind}_path $slack"
    }
  }
}

# the mean clock arrival at the registers, from which the port budgets count
if { !$written } {
  puts $result "mean_arrival [format %.2f [mean_clock_arrival clk]]"
}
close $result

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}
