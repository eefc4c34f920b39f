set title "clock offsets below the H-tree taps of greip_top"
source [file join [file dirname [info script]] flat_common.tcl]

foreach {level text} [list greip_slice $slice_parasitics greip_top $top_parasitics] {
  if { ![string match "*extracted from the routed metal*" $text] } {
    fail parasitics "$level is not extracted from routed metal ($text)"
  }
}

# Latency midway between early and late arrival, as in flat timing, so the
# derates drop out. Memories and clock gates are no sinks of the tree.
proc mid_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# taps
set leaves $::env(FLAT_TAP_LEAVES)
set taps [dict create]
foreach leaf $leaves {
  if { [llength [get_nets -quiet $leaf]] == 0 } {
    fail taps "no leaf $leaf in the netlist"
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == input"] {
    set arrival [mid_arrival $pin]
    if { $arrival eq "" } {
      fail taps "[get_full_name $pin] on $leaf has no clock arrival"
      continue
    }
    dict set taps [get_full_name $pin] [list $leaf $arrival]
  }
}
foreach slice $slices {
  if { ![dict exists $taps $slice/clk] } {
    fail taps "$slice/clk is on no leaf of the H-tree"
  }
}
if { [llength $failures] } {
  finish
}

# The tap of a top register is found by walking its clock back, through the
# clock input of each buffer or gate, to the load pin on a leaf.
set tap_of_net [dict create]
proc tap_of { pin } {
  global leaves tap_of_net
  set walked {}
  set tap ""
  for { set stage 0 } { $stage < 64 } { incr stage } {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      break
    }
    set name [get_full_name $net]
    if { [dict exists $tap_of_net $name] } {
      set tap [dict get $tap_of_net $name]
      break
    }
    lappend walked $name
    if { $name in $leaves } {
      set tap [get_full_name $pin]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set pin {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if { [sta::is_clock $input] } {
        set pin $input
        break
      }
    }
    if { ![llength $pin] } {
      break
    }
  }
  foreach name $walked {
    dict set tap_of_net $name $tap
  }
  return $tap
}

set slice_latency {}
set under [dict create]
set untapped {}
set unclocked 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if { [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro] || [get_property $lib_cell is_clock_gate] } {
    continue
  }
  set arrival [mid_arrival $pin]
  if { $arrival eq "" } {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set level [level_of $name]
  if { $level ne "top" } {
    lappend slice_latency [expr { $arrival - [lindex [dict get $taps $level/clk] 1] }]
    continue
  }
  set tap [tap_of $pin]
  if { $tap eq "" || ![dict exists $taps $tap] } {
    lappend untapped $name
    continue
  }
  dict lappend under $tap [list [expr { $arrival - [lindex [dict get $taps $tap] 1] }] $name]
}
if { $unclocked } {
  fail clock "$unclocked registers have no clock arrival"
}
if { [llength $untapped] } {
  fail offset "[llength $untapped] top registers lie under no tap of the H-tree, [lindex $untapped 0] first"
}
if { ![llength $slice_latency] || ![dict size $under] } {
  fail clock "no slice or no top register is clocked"
  finish
}

set slice_mean [expr { [tcl::mathop::+ {*}$slice_latency] / [llength $slice_latency] }]
set arrivals [lsort -real -index 1 [lmap {pin entry} $taps { list $pin [lindex $entry 1] }]]
note ""
note [format "taps midway between early and late arrival: first %.1f ps at %s, last %.1f ps at %s" \
  [lindex $arrivals 0 1] [lindex $arrivals 0 0] [lindex $arrivals end 1] [lindex $arrivals end 0]]
note [format "slices: %d registers, %.1f to %.1f ps below their clock pins, mean %.1f ps" [llength $slice_latency] \
  [tcl::mathfunc::min {*}$slice_latency] [tcl::mathfunc::max {*}$slice_latency] $slice_mean]

# offsets of the top's registers
note ""
note "top registers below each tap at $corner, latency below the tap and its offset from the slice mean"
note [format "  %-22s %-20s %9s %9s %9s %9s %9s %9s" leaf tap registers "min ps" "mean ps" "max ps" "min off" "max off"]
set worst {0 "" ""}
set low_offset 1e30
set high_offset -1e30
foreach tap [lsort [dict keys $under]] {
  set values [lmap entry [dict get $under $tap] { lindex $entry 0 }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  note [format "  %-22s %-20s %9d %9.1f %9.1f %9.1f %+9.1f %+9.1f" [lindex [dict get $taps $tap] 0] $tap \
    [llength $values] $low $mean $high [expr { $low - $slice_mean }] [expr { $high - $slice_mean }]]
  set low_offset [expr { min($low_offset, $low - $slice_mean) }]
  set high_offset [expr { max($high_offset, $high - $slice_mean) }]
  foreach entry [dict get $under $tap] {
    set offset [expr { [lindex $entry 0] - $slice_mean }]
    if { abs($offset) > abs([lindex $worst 0]) } {
      set worst [list $offset [lindex $entry 1] $tap]
    }
  }
}
note [format "top offset %+.1f to %+.1f ps from the slice mean" $low_offset $high_offset]
note [format "worst top offset %+.1f ps at %s under %s (limit %s)" {*}$worst $::env(SKEW_OFFSET_LIMIT)]
if { abs([lindex $worst 0]) > $::env(SKEW_OFFSET_LIMIT) } {
  fail offset [format "%+.1f ps at %s" [lindex $worst 0] [lindex $worst 1]]
}

finish
