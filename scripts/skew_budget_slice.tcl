set corner $::env(SKEW_CORNER)
set report [open $::env(SKEW_REPORT) w]
set failures {}

proc note { line } {
  global report
  puts $line
  puts $report $line
  flush $report
}

proc fail { part reason } {
  global failures
  lappend failures $part
  note "FAIL $part: $reason"
}

proc finish {} {
  global failures report
  if { [llength $failures] } {
    note "RESULT FAIL ([join [lsort -unique $failures] {, }])"
    close $report
    exit 1
  }
  note "RESULT PASS"
  close $report
  exit 0
}

note "clock skew of greip_slice alone, mode func, corner $corner"

# inputs
foreach file [list $::env(SKEW_NETLIST) $::env(SKEW_SPEF) $::env(SKEW_SPEF_LABEL) $::env(SKEW_SDC) {*}$::env(SKEW_LIBERTY)] {
  if { ![file readable $file] } {
    fail inputs "missing $file"
  }
}
if { [llength $failures] } {
  finish
}
set channel [open $::env(SKEW_SPEF_LABEL)]
set parasitics [string trim [read $channel]]
close $channel
note "parasitics: $parasitics ([file tail $::env(SKEW_SPEF)])"
if { ![string match "*extracted from the routed metal*" $parasitics] } {
  fail parasitics "the slice is not extracted from routed metal"
}

# design
set_thread_count $::env(SKEW_THREADS)
foreach liberty $::env(SKEW_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SKEW_NETLIST)
link_design greip_slice

# The views' constraints leave the clock port undriven, as the abstract
# sees it, so every latency counts from the clock pin.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split [string trim $annotation] "\n"] {
  if { [regexp {Found (\d+) partially unannotated} $line -> count] && $count > 0 } {
    fail parasitics "$count drivers lack part of their parasitics"
  }
}

# register latency
# Midway between early and late arrival, as the flat run and the sign-off
# helper take it, so the 5 % derates drop out. Memories and clock gates are
# no sinks of the tree.
set latency [dict create]
set unclocked {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if { [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro] || [get_property $lib_cell is_clock_gate] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name [get_cells -of_objects $pin]] [expr { ($early + $late) / 2.0 }]
}
if { [llength $unclocked] } {
  fail clock "[llength $unclocked] registers have no clock arrival, [lindex $unclocked 0] first"
}
if { [dict size $latency] == 0 } {
  fail clock "no register is clocked"
  finish
}

proc range_of { cells } {
  global latency
  set values [lmap cell $cells { dict get $latency $cell }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set first [lindex $cells [lsearch -exact -real $values $low]]
  set last [lindex $cells [lsearch -exact -real $values $high]]
  return [list [llength $values] $low $mean $high [expr { $high - $low }] $first $last]
}

lassign [range_of [dict keys $latency]] count low mean high skew first last
set slice_mean $mean
note ""
note "register latency below the clock pin at $corner, midway between early and late arrival"
note [format "registers %d, earliest %.1f ps, mean %.1f ps, latest %.1f ps" $count $low $mean $high]
note [format "earliest %s, latest %s" $first $last]
note [format "slice skew %.1f ps (limit %s)" $skew $::env(SKEW_SLICE_LIMIT)]
if { $skew > $::env(SKEW_SLICE_LIMIT) } {
  fail slice_skew [format "%.1f ps" $skew]
}

# port registers
# A port register is one whose D is reached from an input, or whose Q
# reaches an output, without another register between. Hold paths find
# them, because the functional mode drops setup on the scan ports.
proc cell_of { pin } {
  set name [get_full_name $pin]
  return [string range $name 0 [expr { [string last / $name] - 1 }]]
}

set ports [dict create]
set groups [dict create]
foreach {direction from to} [list in [all_inputs] [all_registers -data_pins] out [all_registers -clock_pins] [all_outputs]] {
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1000000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach path $paths {
    if { $direction eq "in" } {
      set port [get_full_name [get_property $path startpoint]]
      set cell [cell_of [get_property $path endpoint]]
    } else {
      set port [get_full_name [get_property $path endpoint]]
      set cell [cell_of [get_property $path startpoint]]
    }
    if { ![dict exists $latency $cell] } {
      continue
    }
    regsub {\[[0-9]+\]$} $port {} bus
    dict set ports $direction $cell 1
    dict set groups "$direction $bus" $cell 1
  }
}

note ""
note "port registers at $corner, latency below the clock pin"
note [format "  %-4s %-18s %9s %9s %9s %9s %9s" dir port registers "min ps" "max ps" "range ps" "from mean"]
foreach key [lsort [dict keys $groups]] {
  lassign [range_of [dict keys [dict get $groups $key]]] count low mean high range
  note [format "  %-4s %-18s %9d %9.1f %9.1f %9.1f %+9.1f" {*}$key $count $low $high $range [expr { $low - $slice_mean }]]
}
set all {}
set functional {}
foreach key [dict keys $groups] {
  if { ![string match scan_* [lindex $key 1]] } {
    lappend functional {*}[dict keys [dict get $groups $key]]
  }
}
foreach direction {in out} {
  if { ![dict exists $ports $direction] } {
    fail ports "no register found at the [expr { $direction eq "in" ? "inputs" : "outputs" }]"
    continue
  }
  lappend all {*}[dict keys [dict get $ports $direction]]
  lassign [range_of [dict keys [dict get $ports $direction]]] count low mean high range first last
  note [format "%s port registers %d, earliest %.1f ps, latest %.1f ps, range %.1f ps, %+.1f to %+.1f ps from the slice mean" \
    $direction $count $low $high $range [expr { $low - $slice_mean }] [expr { $high - $slice_mean }]]
}
if { [llength $all] } {
  lassign [range_of [lsort -unique $all]] count low mean high range first last
  note [format "port registers %d, earliest %.1f ps at %s, latest %.1f ps at %s" $count $low $first $high $last]
  note [format "port range %.1f ps, %+.1f to %+.1f ps from the slice mean %.1f ps" $range \
    [expr { $low - $slice_mean }] [expr { $high - $slice_mean }] $slice_mean]
}
if { [llength $functional] } {
  lassign [range_of [lsort -unique $functional]] count low mean high range first last
  note [format "without the scan ports %d, range %.1f ps, %+.1f to %+.1f ps from the slice mean" $count $range \
    [expr { $low - $slice_mean }] [expr { $high - $slice_mean }]]
}

finish
