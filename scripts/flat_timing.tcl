set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices $::env(FLAT_SLICES)
set failures {}

set report [open $::env(FLAT_REPORT) w]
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

proc ps { seconds } {
  format %.1f [expr { $seconds * 1e12 }]
}

note "flat timing of greip_top, mode $mode, corner $corner"

# inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SDC) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF_LABEL) $::env(FLAT_SLICE_SPEF_LABEL) \
  {*}$::env(FLAT_LIBERTY)]
foreach file $inputs {
  if { ![file readable $file] } {
    fail inputs "missing $file"
  }
}
if { [llength $failures] } {
  finish
}

proc label { file } {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return $text
}
set top_parasitics [label $::env(FLAT_TOP_SPEF_LABEL)]
set slice_parasitics [label $::env(FLAT_SLICE_SPEF_LABEL)]
note "parasitics of [join $slices {, }]: $slice_parasitics ([file tail $::env(FLAT_SLICE_SPEF)])"
note "parasitics of greip_top's own nets: $top_parasitics ([file tail $::env(FLAT_TOP_SPEF)])"
foreach {level text} [list greip_slice $slice_parasitics greip_top $top_parasitics] {
  if { [string match *ESTIMATE* $text] } {
    note "WARNING: $level is not routed, so its wires are timed on an ESTIMATE and every figure below that crosses them is an estimate too"
  }
}

# design
set_thread_count $::env(FLAT_THREADS)
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design greip_top

foreach slice $slices {
  if { [llength [get_cells -quiet $slice/*]] == 0 } {
    fail inputs "$slice holds no cells after linking"
  }
}
if { [llength $failures] } {
  finish
}

# clock tree
# The top's tree counts as built when the clock port feeds a few buffers
# and no register or slice clock pin straight from the port.
set clock_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set direct_sinks 0
foreach pin $clock_loads {
  set name [get_full_name $pin]
  if { [regexp {^u_slice[0-9]+/} $name] || [get_property [get_cells -of_objects $pin] is_sequential] } {
    incr direct_sinks
  }
}
set tree_built [expr { [llength $clock_loads] <= 8 && $direct_sinks == 0 }]
if { $tree_built } {
  note "clock: the top's tree is built ([llength $clock_loads] loads on the clock port)"
} else {
  note "clock: no clock tree at the top ([llength $clock_loads] loads on the clock port, $direct_sinks of them clock pins)"
}

# constraints
# With a tree the port budgets count from the mean clock arrival at the
# registers, as in sign-off, which the sign-off helper finds only with
# clock_tree_built set.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $tree_built
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate the fakeram views only, because the register
# files stand inside the slices alone. Flat, they need the same 10 %.
set register_files [get_lib_cells -quiet */fakeregfile*]
if { [llength $register_files] } {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}

# parasitics
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
# Outputs that drive no load, such as the unused carry of a half adder,
# count as unannotated too, so only a loaded net without parasitics fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set paths_file $::env(FLAT_PATHS)
set paths [open $paths_file w]
puts $paths $annotation
close $paths
set loaded 0
set partial 0
foreach line [split [string trim $annotation] "\n"] {
  set line [string trim $line]
  if { [string match Found* $line] } {
    note "annotation: $line"
    set partial [string match "*partially*" $line]
    if { $partial && [lindex $line 1] > 0 } {
      fail parasitics "[lindex $line 1] drivers lack part of their parasitics, so a netlist and its SPEF differ"
    }
  } elseif { !$partial } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
    if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      incr loaded
    }
  }
}
if { $loaded } {
  fail parasitics "$loaded loaded nets have no parasitics"
}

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
# Every register falls to its slice or to the top by its name. The worst
# hold path to each endpoint is taken from each launching level in turn.
proc level_of { name } {
  if { [regexp {^(u_slice[0-9]+)/} $name -> slice] } {
    return $slice
  }
  return top
}
proc cell_of { pin } {
  set name [get_full_name $pin]
  return [string range $name 0 [expr { [string last / $name] - 1 }]]
}

set registers [dict create top {}]
foreach slice $slices {
  dict set registers $slice {}
}
foreach cell [all_registers -cells] {
  dict lappend registers [level_of [get_full_name $cell]] $cell
}
foreach level [dict keys $registers] {
  note "registers in $level: [llength [dict get $registers $level]]"
}

set groups [dict create]
set captured [dict create]
set launched [dict create]
foreach from [dict keys $registers] {
  set targets {}
  dict for {level cells} $registers {
    if { $level ne $from } {
      lappend targets {*}$cells
    }
  }
  set ends [find_timing_paths -path_delay min -from [dict get $registers $from] -to $targets \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set start_cell [cell_of [get_property $end startpoint]]
    set end_cell [cell_of [get_property $end endpoint]]
    set slack [get_property $end slack]
    set to [level_of $end_cell]
    set key "$from $to"
    if { ![dict exists $groups $key] } {
      dict set groups $key [dict create count 0 failing 0 negative 0.0 worst 1e30 endpoint "" pins {}]
    }
    dict with groups $key {
      incr count
      if { $slack < 0 } {
        incr failing
        set negative [expr { $negative + $slack }]
      }
      if { $slack < $worst } {
        set worst $slack
        set endpoint [get_full_name [get_property $end endpoint]]
        set pins [list [get_property $end startpoint] [get_property $end endpoint]]
      }
    }
    # link registers of the top, for the slice-to-slice pairs
    if { $to eq "top" } {
      dict set captured $end_cell $from [expr { [dict exists $captured $end_cell $from] ? min($slack, [dict get $captured $end_cell $from]) : $slack }]
    } elseif { $from eq "top" } {
      dict set launched $start_cell $to [expr { [dict exists $launched $start_cell $to] ? min($slack, [dict get $launched $start_cell $to]) : $slack }]
    }
  }
}

# slice to slice through one top register
set links [dict create]
dict for {cell sources} $captured {
  if { ![dict exists $launched $cell] } {
    continue
  }
  dict for {from in_slack} $sources {
    dict for {to out_slack} [dict get $launched $cell] {
      if { $from eq $to } {
        continue
      }
      set key "$from $to"
      if { ![dict exists $links $key] } {
        dict set links $key [dict create registers 0 in 1e30 out 1e30 via [dict create]]
      }
      dict with links $key {
        incr registers
        set in [expr { min($in, $in_slack) }]
        set out [expr { min($out, $out_slack) }]
        dict set via [lindex [split $cell ./] 0] 1
      }
    }
  }
}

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
