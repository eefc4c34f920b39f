set title "flat timing of greip_top"
source [file join [file dirname [info script]] flat_common.tcl]

# setup and hold
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
note ""
note "setup WNS $setup_wns ps, TNS $setup_tns ps"
note "hold WNS $hold_wns ps, TNS $hold_tns ps"
if { $setup_wns < 0 } {
  fail setup "WNS $setup_wns ps"
}
if { $hold_wns < 0 } {
  fail hold "WNS $hold_wns ps"
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths_file
foreach side {max min} {
  with_output_to_variable worst { report_checks -path_delay $side -group_path_count 5 -format end -digits 1 }
  note ""
  note "worst $side paths:"
  foreach line [split [string trim $worst] "\n"] {
    note "  $line"
  }
}

# cross-slice hold
set hold [cross_slice_hold]
set groups [dict get $hold groups]
set links [dict get $hold links]

note ""
note "cross-slice hold at $corner ($mode), worst path to each endpoint"
note [format "  %-22s %7s %7s %10s  %s" pair paths failing "worst ps" "worst endpoint"]
set ordered {}
foreach from [concat $slices top] {
  foreach to [concat $slices top] {
    if { [dict exists $groups "$from $to"] } {
      lappend ordered "$from $to"
    }
  }
}
set cross_failing 0
set cross_negative 0.0
foreach key $ordered {
  dict with groups $key {
    set pair "[string map {u_slice slice} [lindex $key 0]]-[string map {u_slice slice} [lindex $key 1]]"
    note [format "  %-22s %7d %7d %10.1f  %s" $pair $count $failing $worst $endpoint]
    incr cross_failing $failing
    set cross_negative [expr { $cross_negative + $negative }]
    report_checks -path_delay min -from [lindex $pins 0] -to [lindex $pins 1] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths_file
  }
}
if { ![llength $ordered] } {
  fail cross_slice "no path crosses a slice boundary, so the design was not linked as expected"
}

note ""
note "slice to slice through one top register: worst hold slack of the hop into the register and of the hop out"
note [format "  %-22s %9s %10s %10s  %s" pair registers "in ps" "out ps" "top units"]
foreach key [lsort [dict keys $links]] {
  set link [dict get $links $key]
  set pair "[string map {u_slice slice} [lindex $key 0]]-[string map {u_slice slice} [lindex $key 1]]"
  note [format "  %-22s %9d %10.1f %10.1f  %s" $pair [dict get $link registers] [dict get $link in] \
    [dict get $link out] [join [lsort [dict keys [dict get $link via]]] { }]]
}
if { $cross_failing } {
  fail cross_slice [format "TNS %.1f ps over %d paths across a slice boundary" $cross_negative $cross_failing]
}

# insertion and skew
# Each register's latency is taken midway between its early and late
# arrival, as the sign-off helper takes it for the port budgets, which
# leaves the 5 % derates out. Memories and clock gates are no sinks of the
# tree.
note ""
if { !$tree_built } {
  note "insertion and skew: no clock tree"
  fail clock "no clock tree at the top"
} else {
  set latency [dict create]
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if { [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro] || [get_property $lib_cell is_clock_gate] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      continue
    }
    set name [get_full_name $pin]
    set mid [expr { ($early + $late) / 2.0 }]
    dict lappend latency [level_of $name] $mid
    if { ![info exists earliest] || $mid < [lindex $earliest 0] } {
      set earliest [list $mid $name]
    }
    if { ![info exists latest] || $mid > [lindex $latest 0] } {
      set latest [list $mid $name]
    }
  }
  set all {}
  note "clock latency at $corner, midway between early and late arrival"
  note [format "  %-10s %9s %9s %9s" level registers "min ps" "max ps"]
  foreach level [concat $slices top] {
    if { ![dict exists $latency $level] } {
      continue
    }
    set values [dict get $latency $level]
    lappend all {*}$values
    note [format "  %-10s %9d %9.1f %9.1f" $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  note [format "earliest %.1f ps at %s" {*}$earliest]
  note [format "latest %.1f ps at %s" {*}$latest]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr { $insertion - [tcl::mathfunc::min {*}$all] }]
  note [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %d registers" \
    $insertion $::env(FLAT_INSERTION_LIMIT) $skew $::env(FLAT_SKEW_LIMIT) [llength $all]]
  if { $insertion > $::env(FLAT_INSERTION_LIMIT) } {
    fail clock [format "insertion %.1f ps" $insertion]
  }
  if { $skew > $::env(FLAT_SKEW_LIMIT) } {
    fail clock [format "skew %.1f ps" $skew]
  }
}

finish
