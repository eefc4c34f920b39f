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
set routed [regexp {^(5_2_|5_3_|6_)} $stage]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_clock_$::env(CORNERS).spef
  read_spef $::env(RESULTS_DIR)/${stage}_clock_$::env(CORNERS).spef
}
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if { !$routed } {
  if { [string match 5_1_* $stage] } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Before detailed routing the drawn tree is special wires, which neither
# estimate sees: its extraction stands in, or HTREE_SPEF, a copy priced as
# sign-off prices the tree's wires.
set htree_spef $::env(RESULTS_DIR)/4_cts_htree.spef
if { [info exists ::env(HTREE_SPEF)] } {
  set htree_spef $::env(HTREE_SPEF)
}
if { !$routed && ![string match {[23]_*} $stage] } {
  if { ![file exists $htree_spef] } {
    error "htree_arrivals.tcl: no parasitics of the drawn tree in $htree_spef"
  }
  read_spef $htree_spef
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

# clock buffers and inverters, and those among them whose output reaches no
# load: a gate that climbs off a leaf must not leave the leaf's buffer behind
set clock_buffers 0
set unloaded {}
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $input]] } {
    continue
  }
  incr clock_buffers
  set loads 0
  set output [$inst findITerm Y]
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    set net [$output getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
  }
  if { $loads == 0 } {
    lappend unloaded [$inst getName]
  }
}
puts $out "clock_buffers $clock_buffers [llength $unloaded]"
foreach name [lsort $unloaded] {
  puts $out "unloaded $name"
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
