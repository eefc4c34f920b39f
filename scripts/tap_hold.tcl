set title "H-tree taps and cross-slice hold of greip_top"
source [file join [file dirname [info script]] flat_common.tcl]

# Estimated wires put the taps tens of ps from their routed arrivals, far
# more than the limit, so only extracted parasitics count.
foreach {level text} [list greip_slice $slice_parasitics greip_top $top_parasitics] {
  if { ![string match "*extracted from the routed metal*" $text] } {
    fail parasitics "$level is not extracted from routed metal ($text)"
  }
}

# H-tree taps
# A tap is an input at the end of a leaf: a slice's clock pin, or the first
# of the delay stages ahead of one of the top's own tap buffers. Arrivals
# are late, of the rising edge, as in the top's clock report.
proc tap_buffer { pin } {
  set cell [get_cells -of_objects $pin]
  for { set stage 0 } { $stage < 64 } { incr stage } {
    set name [get_full_name $cell]
    if { ![string match htree_delay_* $name] } {
      return $name
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set next {}
    foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $output] \
      -filter "direction == input"]] {
      if { [string match htree_* [get_full_name $load]] } {
        lappend next $load
      }
    }
    if { [llength $next] != 1 } {
      return $name
    }
    set cell [lindex $next 0]
  }
  return [get_full_name $cell]
}

set taps {}
foreach leaf $::env(FLAT_TAP_LEAVES) {
  set net [get_nets -quiet $leaf]
  if { [llength $net] == 0 } {
    fail taps "no leaf $leaf in the netlist"
    continue
  }
  set own 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      fail taps "$name on $leaf has no clock arrival"
      continue
    }
    if { [regexp {^(u_slice[0-9]+)/clk$} $name -> slice] } {
      lappend taps [list $arrival $leaf $name $slice]
    } else {
      lappend taps [list $arrival $leaf $name [tap_buffer $pin]]
      incr own
    }
  }
  if { $own == 0 } {
    fail taps "$leaf has no tap of the top"
  }
}
foreach slice $slices {
  if { [lsearch -exact -index 2 $taps $slice/clk] < 0 } {
    fail taps "$slice/clk is on no leaf of the H-tree"
  }
}

note ""
note "H-tree taps at $corner, late arrival of the rising edge"
note [format "  %-22s %-22s %-24s %9s %9s" leaf pin "feeds" "ps" "after first"]
set taps [lsort -real -index 0 $taps]
if { [llength $taps] } {
  set first [lindex $taps 0 0]
  set last [lindex $taps end 0]
  foreach tap $taps {
    lassign $tap arrival leaf name feeds
    note [format "  %-22s %-22s %-24s %9.1f %9.1f" $leaf $name $feeds $arrival [expr { $arrival - $first }]]
  }
  set spread [expr { $last - $first }]
  note [format "tap spread %.1f ps (limit %s) over %d taps, %s first, %s last" $spread \
    $::env(FLAT_TAP_SPREAD_LIMIT) [llength $taps] [lindex $taps 0 2] [lindex $taps end 2]]
  if { $spread > $::env(FLAT_TAP_SPREAD_LIMIT) } {
    fail taps [format "spread %.1f ps" $spread]
  }
} else {
  fail taps "no tap found on the leaves [join $::env(FLAT_TAP_LEAVES) {, }]"
}

# cross-slice hold
note ""
set hold [cross_slice_hold]
set groups [dict get $hold groups]
set links [dict get $hold links]
proc short { level } {
  string map {u_slice slice} $level
}

note ""
note "cross-slice hold at $corner ($mode), worst path to each endpoint"
note [format "  %-22s %7s %7s %10s  %s" group paths failing "worst ps" "worst endpoint"]
set expected {}
foreach slice $slices {
  lappend expected "$slice top" "top $slice"
}
set ordered {}
foreach from [concat $slices top] {
  foreach to [concat $slices top] {
    if { [dict exists $groups "$from $to"] } {
      lappend ordered "$from $to"
    }
  }
}
set worst_hold {}
foreach key $ordered {
  dict with groups $key {
    note [format "  %-22s %7d %7d %10.1f  %s" "[short [lindex $key 0]]-[short [lindex $key 1]]" $count $failing $worst $endpoint]
    if { $failing } {
      fail hold [format "%s-%s, %d paths, worst %.1f ps" [short [lindex $key 0]] [short [lindex $key 1]] $failing $worst]
    }
    if { ![llength $worst_hold] || $worst < [lindex $worst_hold 0] } {
      set worst_hold [list $worst "[short [lindex $key 0]]-[short [lindex $key 1]]" $endpoint]
    }
    report_checks -path_delay min -from [lindex $pins 0] -to [lindex $pins 1] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths_file
  }
}
foreach key $expected {
  if { ![dict exists $groups $key] } {
    fail hold "no path from [short [lindex $key 0]] to [short [lindex $key 1]]"
  }
}

# Neighbouring slices meet through one top register each way: in channel
# 0-1, in the centre and in channel 2-3. A pair holds by its worse hop.
note ""
note "slice to slice through one top register, worst hop into the register and out of it"
note [format "  %-22s %9s %8s %8s %10s  %-12s %s" pair registers "in ps" "out ps" "worst ps" "top units" "worst endpoint"]
set pairs {}
for { set index 0 } { $index < [llength $slices] - 1 } { incr index } {
  set west [lindex $slices $index]
  set east [lindex $slices [expr { $index + 1 }]]
  lappend pairs "$west $east" "$east $west"
}
foreach key [lsort -unique [concat $pairs [dict keys $links]]] {
  set pair "[short [lindex $key 0]]-[short [lindex $key 1]]"
  if { ![dict exists $links $key] } {
    note [format "  %-22s %9s" $pair none]
    fail hold "no link from [short [lindex $key 0]] to [short [lindex $key 1]]"
    continue
  }
  dict with links $key {
    set worst [expr { min($in, $out) }]
    set endpoint [expr { $in <= $out ? $in_endpoint : $out_endpoint }]
    note [format "  %-22s %9d %8.1f %8.1f %10.1f  %-12s %s" $pair $registers $in $out $worst \
      [join [lsort [dict keys $via]] { }] $endpoint]
    if { $worst < 0 } {
      fail hold [format "%s, worst %.1f ps" $pair $worst]
    }
  }
}

if { [llength $worst_hold] } {
  note [format "worst cross-slice hold %.1f ps, %s at %s" {*}$worst_hold]
}

finish
