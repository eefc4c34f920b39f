source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(REPORT_STAGE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(GREIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

if { [string match 5_2_* $stage] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_clock_$::env(CORNERS).spef
  read_spef $::env(RESULTS_DIR)/${stage}_clock_$::env(CORNERS).spef
} elseif { [string match 5_1_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_ARRIVALS) w]
puts $out "stage $stage"
puts $out "corner $::env(CORNERS)"

proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# taps: the one load at the end of each leaf of the H-tree
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if { ![regexp {^htree_(trunk|leaf)_} [$net getName] -> kind] } {
    continue
  }
  # routed length, or the length of the global router's guides
  set length 0.0
  if { [$net getWire] ne "NULL" } {
    set length [expr { [[$net getWire] getLength] / double($dbu) }]
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr { $length + max([$box dx], [$box dy]) / double($dbu) }]
    }
  }
  puts $out [format "wire %s %.1f" [$net getName] $length]
  if { $kind ne "leaf" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      puts $out [format "tap %s %s/%s %.2f" [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [arrival $iterm]]
    }
  }
}

# the top's own registers and memories, late arrival from the clock port
foreach kind { registers memories } {
  set arrivals($kind) {}
}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  set kind registers
  if { [$master getType] eq "BLOCK" } {
    if { ![string match fake* [$master getName]] } {
      continue
    }
    set kind memories
  }
  set value [get_property $pin arrival_max_rise]
  if { [string is double -strict $value] && abs($value) < 1e6 } {
    lappend arrivals($kind) $value
  }
}
foreach kind { registers memories } {
  set values [lsort -real $arrivals($kind)]
  if { [llength $values] } {
    puts $out [format "%s %d %.2f %.2f %.2f" $kind [llength $values] [lindex $values 0] [lindex $values end] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }
}
close $out
