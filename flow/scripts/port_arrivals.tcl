# Clock arrivals at the top's registers next to its ports, one corner a
# session: the registers whose D input an input port reaches through
# buffers and at most one logic cell, and those whose output reaches an
# output port through buffers. Grouped by port, with each group's range
# and the registers farthest from the mean of them all. A report for
# judging the clock trees between sign-off runs; it sets no limit.
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(REPORT_STAGE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
# Routed parasitics come before the constraints, whose port budgets count
# from the registers' mean clock arrival on the parasitics then loaded, as
# sign-off's do; read before them, the register taken at the top arrived
# about 45 ps before sign-off's (runs/handoff_timing.rst).
set routed [expr { [string match 5_2_* [file tail $stage]] }]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_ports_$::env(CORNERS).spef
  read_spef $::env(RESULTS_DIR)/${stage}_ports_$::env(CORNERS).spef
}
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if { !$routed } {
  if { [string match 5_1_* [file tail $stage]] } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [string match *DF* [[$inst getMaster] getName]]
}

# registers by name, each with the port that reaches it
set registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if { $net eq "NULL" || [string match scan* $port] || [$net getSigType] eq "CLOCK" } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    # forward from the port: buffers freely, then at most one logic cell
    set front [list [list $net 0]]
    set seen [dict create]
    while { [llength $front] > 0 } {
      lassign [lindex $front 0] net logic
      set front [lrange $front 1 end]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set registers [$inst getName] $port
          }
        } elseif { [is_buffer $inst] } {
          lappend front [list [[$inst findITerm Y] getNet] $logic]
        } elseif { $logic == 0 && [[$inst getMaster] getType] eq "CORE" } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend front [list [$output getNet] 1]
            }
          }
        }
      }
    }
  } else {
    # back from the port through buffers
    while { $net ne "NULL" } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" } {
        break
      }
      if { [is_register $driver] } {
        dict set registers [$driver getName] $port
        break
      }
      if { ![is_buffer $driver] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
if { [dict size $registers] == 0 } {
  error "port_arrivals.tcl: no register next to a port"
}

set arrivals [dict create]
set groups [dict create]
set total 0.0
dict for { name port } $registers {
  set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]
  set arrival [expr { [get_property $pin arrival_max_rise] }]
  dict set arrivals $name $arrival
  dict lappend groups [regsub {\[[0-9]+\]$} $port ""] $arrival
  set total [expr { $total + $arrival }]
}
set mean [expr { $total / [dict size $arrivals] }]

set out [open $::env(PORT_ARRIVALS) w]
puts $out "stage $stage"
puts $out "corner $::env(CORNERS)"
puts $out [format "registers %d, mean %.1f ps" [dict size $arrivals] $mean]
puts $out [format "  %-14s %5s %19s %19s" port count "arrival (ps)" "from the mean (ps)"]
foreach port [lsort [dict keys $groups]] {
  set values [dict get $groups $port]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "  %-14s %5d %8.1f to %7.1f %+8.1f to %+7.1f" $port [llength $values] $low $high \
    [expr { $low - $mean }] [expr { $high - $mean }]]
}
set farthest [lsort -real -decreasing -index 1 [lmap { name arrival } $arrivals { list $name [expr { abs($arrival - $mean) }] }]]
puts $out [format "largest distance from the mean %.1f ps" [lindex $farthest 0 1]]
foreach entry [lrange $farthest 0 4] {
  lassign $entry name distance
  puts $out [format "  %-48s %7.1f ps %+7.1f" $name [dict get $arrivals $name] [expr { [dict get $arrivals $name] - $mean }]]
}
close $out
