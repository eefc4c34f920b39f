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

# title comes from the script that sources this one
note "$title, mode $mode, corner $corner"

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

# parasitics, ahead of the constraints, whose port budgets count from the
# mean clock arrival on the parasitics then loaded, as in sign-off
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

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

# Returns the groups by launching and capturing level, and the links from
# slice to slice through one top register with the worst hop in and out.
proc cross_slice_hold {} {
  global slices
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
      set end_name [get_full_name [get_property $end endpoint]]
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
          set endpoint $end_name
          set pins [list [get_property $end startpoint] [get_property $end endpoint]]
        }
      }
      # link registers of the top, for the slice-to-slice pairs
      if { $to eq "top" } {
        if { ![dict exists $captured $end_cell $from] || $slack < [lindex [dict get $captured $end_cell $from] 0] } {
          dict set captured $end_cell $from [list $slack $end_name]
        }
      } elseif { $from eq "top" } {
        if { ![dict exists $launched $start_cell $to] || $slack < [lindex [dict get $launched $start_cell $to] 0] } {
          dict set launched $start_cell $to [list $slack $end_name]
        }
      }
    }
  }

  # slice to slice through one top register
  set links [dict create]
  dict for {cell sources} $captured {
    if { ![dict exists $launched $cell] } {
      continue
    }
    dict for {from hop_in} $sources {
      dict for {to hop_out} [dict get $launched $cell] {
        if { $from eq $to } {
          continue
        }
        set key "$from $to"
        if { ![dict exists $links $key] } {
          dict set links $key [dict create registers 0 in 1e30 in_endpoint "" out 1e30 out_endpoint "" via [dict create]]
        }
        dict with links $key {
          incr registers
          if { [lindex $hop_in 0] < $in } {
            lassign $hop_in in in_endpoint
          }
          if { [lindex $hop_out 0] < $out } {
            lassign $hop_out out out_endpoint
          }
          dict set via [lindex [split $cell ./] 0] 1
        }
      }
    }
  }
  return [dict create groups $groups links $links]
}
