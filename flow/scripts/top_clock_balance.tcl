source $::env(SCRIPTS_DIR)/util.tcl

# Clock balance of the routed top, ahead of its ECO stage. The insertion
# step (htree_insertion.tcl) matches each head's mean register latency to
# the slice's on the tree stage's estimate; on the routed strip top the
# flow's extraction and sign-off then read the margins' branches 50 to 65
# ps early and the centre's tap 35 to 45 ps late, which left the reset's
# path to slice 0's pixel stage 67 ps short and the pixel registers over
# the port skew. Here each head's registers are measured once on the
# routed layout's extraction, from the end of its H-tree leaf, and each
# head whose mean is more than half a delay stage off the slice's latency
# gains or loses whole delay stages next to it. One measurement, no
# iteration.

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set summary [open $::env(CLOCK_BALANCE_REPORT) w]
proc record { name value } {
  global summary
  puts "top_clock_balance.tcl: $name $value"
  puts $summary "$name $value"
}

# The drawn tree's wires are priced as sign-off prices them
# (HTREE_PRICED_SPEF, make htree-price), and the constraints are read
# after the parasitics, so that the port budgets count from the register
# that is nearest the mean on them. With the flow's own extraction of the
# tree the ECO read the pixel inputs' hold 27 ps above sign-off.
proc read_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  read_spef $::env(HTREE_PRICED_SPEF)
}
read_parasitics $::env(OBJECTS_DIR)/5_3_balance_before.spef
set ::clock_tree_built 1
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]

# the slice's own register latency at the slow corner, middle of its range,
# as the insertion step reads it
set report [open $::env(SLICE_LATENCY_REPORT)]
foreach line [split [read $report] \n] {
  regexp {^register_latency_ps ([-0-9.]+) ([-0-9.]+)} $line -> earliest latest
}
close $report
if { ![info exists latest] } {
  error "top_clock_balance.tcl: no register latency in $::env(SLICE_LATENCY_REPORT)"
}
set target [expr { ($earliest + $latest) / 2.0 }]
record target_ps [format %.1f $target]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# registers below a net, through buffers, inverters and clock gates
proc registers_below { net } {
  set registers {}
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if { [regexp {^(BUF|INV|CKINV)} $master] } {
        set output [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        set output [[$inst findITerm GCLK] getNet]
      } elseif { [string match *DF* $master] } {
        lappend registers $iterm
      }
      if { $output ne "NULL" } {
        lappend nets $output
      }
    }
  }
  return $registers
}

# in the constraints' unit, picoseconds
proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# the delay stages above a head, lowest first, and the pin where its
# H-tree leaf ends: the top stage's input, or for a slice tap's branch the
# tap's input
proc chain_of { head } {
  set stages {}
  set inst $head
  while { 1 } {
    set above [[$inst findITerm A] getNet]
    if { [string match htree_leaf_* [$above getName]] } {
      return [list $stages [$inst findITerm A]]
    }
    set driver [net_driver $above]
    if { $driver eq "NULL" || ![regexp {^htree_(delay|tap)_} [$driver getName]] } {
      error "top_clock_balance.tcl: [$head getName]'s chain meets [$above getName] before a leaf"
    }
    if { [string match htree_delay_* [$driver getName]] } {
      lappend stages $driver
    }
    set inst $driver
  }
}

# the heads: every branch, and every tap that has no branches
set heads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match htree_branch_* $name] } {
    lappend heads $inst
  } elseif { [regexp {^htree_tap_(.*)$} $name -> tap]
             && [$block findInst htree_branch_${tap}_north] eq "NULL" && [$block findInst htree_branch_${tap}_south] eq "NULL" } {
    lappend heads $inst
  }
}
set heads [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $heads]
if { [llength $heads] == 0 } {
  error "top_clock_balance.tcl: no head of the H-tree"
}

# the measured delay of a chain stage: the mean over every stage that
# drives another, at the slow corner
set steps {}
foreach head $heads {
  lassign [chain_of $head] stages reference
  set below $head
  foreach stage $stages {
    lappend steps [expr { [arrival [$below findITerm A]] - [arrival [$stage findITerm A]] }]
    set below $stage
  }
}
if { [llength $steps] == 0 } {
  error "top_clock_balance.tcl: no delay stage to measure"
}
set step [expr { [::tcl::mathop::+ {*}$steps] / double([llength $steps]) }]
record stage_ps [format %.1f $step]

# what each head needs, in whole stages: positive adds, negative removes
set plan {}
foreach head $heads {
  lassign [chain_of $head] stages reference
  set registers [registers_below [[$head findITerm Y] getNet]]
  if { [llength $registers] == 0 } {
    error "top_clock_balance.tcl: no register below [$head getName]"
  }
  set total 0.0
  foreach iterm $registers {
    set total [expr { $total + [arrival $iterm] }]
  }
  set latency [expr { $total / [llength $registers] - [arrival $reference] }]
  set stages_needed [expr { int(round(($target - $latency) / $step)) }]
  if { $stages_needed < -[llength $stages] } {
    set stages_needed [expr { -[llength $stages] }]
  }
  lappend plan [list $head $stages $latency $stages_needed]
  record "head [$head getName]" [format "%d registers, %d stages, latency %.1f ps against %.1f ps, %+d stages" \
    [llength $registers] [llength $stages] $latency $target $stages_needed]
}
if { [info exists ::env(CLOCK_BALANCE_MEASURE_ONLY)] } {
  close $summary
  exit
}

global_route -start_incremental

set touched_nets {}
set held_nets {}
set new_cells {}
set count 0
foreach inst [$block getInsts] {
  if { [regexp {^htree_delay_(\d+)$} [$inst getName] -> number] } {
    set count [expr { max($count, $number) }]
  }
}
# loads from one net to another, through the dont_touch that the tree's
# cells carry
proc move_loads { iterms net } {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}

# new stages take the tap's cell, as the insertion step's stages do
set master [[ord::get_db] findMaster $::env(HTREE_TAP_CELL)]
if { $master eq "NULL" } {
  error "top_clock_balance.tcl: no cell $::env(HTREE_TAP_CELL)"
}
foreach entry $plan {
  lassign $entry head stages latency stages_needed
  set input [$head findITerm A]
  $head setDoNotTouch 0
  if { $stages_needed > 0 } {
    # New stages between the chain and the head. Every load of the head's
    # input, the head and any clock gate that climbed onto it, moves to
    # the last new stage.
    set feed [$input getNet]
    if { [$feed isDoNotTouch] } {
      lappend held_nets $feed
    }
    $feed setDoNotTouch 0
    set loads {}
    foreach iterm [$feed getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    lappend touched_nets $feed
    for { set index 0 } { $index < $stages_needed } { incr index } {
      set stage [odb::dbInst_create $block $master "htree_delay_[incr count]"]
      set net [odb::dbNet_create $block "htree_delay_${count}_out"]
      $net setSigType CLOCK
      lappend held_nets $net
      [$stage findITerm A] connect $feed
      [$stage findITerm Y] connect $net
      $stage setLocation {*}[$head getLocation]
      $stage setPlacementStatus PLACED
      lappend new_cells $stage
      lappend touched_nets $net
      if { $index == 0 } {
        set first $stage
      }
      set feed $net
    }
    # the first new stage's own input stays on the chain
    move_loads [lsearch -all -inline -not -exact $loads [$first findITerm A]] $feed
  } elseif { $stages_needed < 0 } {
    # The lowest stages go, and every load of each, the head and any
    # clock gate that climbed onto it, takes the stage's input instead.
    for { set index 0 } { $index < -$stages_needed } { incr index } {
      set stage [lindex $stages $index]
      set above [[$stage findITerm A] getNet]
      set output [[$stage findITerm Y] getNet]
      if { [$above isDoNotTouch] } {
        lappend held_nets $above
      }
      $above setDoNotTouch 0
      $output setDoNotTouch 0
      $stage setDoNotTouch 0
      set loads {}
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      move_loads $loads $above
      foreach iterm $loads {
        if { [$iterm getInst] ne $head } {
          record "moved [[$iterm getInst] getName]" "from the removed [$stage getName] to [$above getName]"
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      set touched_nets [lsearch -all -inline -not -exact $touched_nets $output]
      set held_nets [lsearch -all -inline -not -exact $held_nets $output]
      lappend touched_nets $above
    }
  }
  $head setDoNotTouch 1
}
record stages_added [llength $new_cells]

# The reset's register drives the synchronous reset of the top's registers
# across half the strip (u_reset.top_rst_n to slice 0's pixel stage, 640 um
# and 0.87 ns at SS on sign-off's parasitics), and its clock came from a
# leaf of the centre's tap, among the latest of the top. Each register
# that CLOCK_LIFT_REGISTERS names takes its clock from the net above its
# leaf buffer instead, one level of the tree earlier. The hold that this
# takes from its own input is repaired below.
set lifted 0
set removed_buffers {}
if { [info exists ::env(CLOCK_LIFT_REGISTERS)] } {
  foreach pattern $::env(CLOCK_LIFT_REGISTERS) {
    set matched 0
    foreach inst [$block getInsts] {
      if { [lsearch -exact $removed_buffers $inst] >= 0 } {
        continue
      }
      if { ![string match $pattern [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]] } {
        continue
      }
      set clock [$inst findITerm CLK]
      set leaf [$clock getNet]
      set buffer [net_driver $leaf]
      if { $buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] } {
        error "top_clock_balance.tcl: [$inst getName]'s clock has no buffer above it"
      }
      set above [[$buffer findITerm A] getNet]
      $clock disconnect
      $clock connect $above
      lappend touched_nets $leaf $above
      record "lifted [$inst getName]" "from [$leaf getName] ([$buffer getName]) to [$above getName]"
      incr matched
      incr lifted
      # a buffer left without a load goes, with its net
      if { [llength [$leaf getITerms]] == 1 } {
        record "removed [$buffer getName]" "left without a load"
        lappend removed_buffers $buffer
        set touched_nets [lsearch -all -inline -not -exact $touched_nets $leaf]
        set held_nets [lsearch -all -inline -not -exact $held_nets $leaf]
        $buffer setDoNotTouch 0
        $leaf setDoNotTouch 0
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
      }
    }
    if { $matched == 0 } {
      error "top_clock_balance.tcl: no register matches $pattern"
    }
  }
}

# The pixel stages' registers take the pixel pins, so they are port
# registers, and each stage's data registers hang below one clock gate:
# the gate, a root buffer and leaf buffers put them about 130 ps after the
# gate's clock pin at SS, after the other registers of their head. On the
# first routed strip top of the repaired RTL they came 60 to 115 ps after
# the other port registers (port skew), and their inputs took up to seven
# hold cells, which then missed setup at SS. Each gate that
# CLOCK_BALANCE_GATES names therefore takes its clock from the net, on its
# own path up the tree, whose arrival brings its registers' mean nearest
# the mean of the other port registers, measured on the balanced tree
# with the stages above added or removed. So does each register that
# CLOCK_BALANCE_REGISTERS names: the three free registers of each pixel
# stage stood up to 54 ps after that mean at sign-off, and lifted one
# level of the tree instead, 63 ps before it where they had not been
# late. A port register is one whose data input a port
# reaches, or whose output reaches a port, through buffers, inverters and
# delay cells alone; scan inputs and enables do not count.
proc follows { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc port_registers {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set nets [list $net]
    for { set index 0 } { $index < [llength $nets] } { incr index } {
      set net [lindex $nets $index]
      if { [$bterm getIoType] eq "INPUT" } {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [string match *DF* [[$inst getMaster] getName]] } {
            if { [[$iterm getMTerm] getName] eq "D" } {
              dict set found [$inst getName] [$inst findITerm CLK]
            }
          } elseif { [follows $inst] } {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set inst [$driver getInst]
        if { [string match *DF* [[$inst getMaster] getName]] } {
          dict set found [$inst getName] [$inst findITerm CLK]
        } elseif { [follows $inst] } {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}
proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}
set balanced_gates 0
if { [info exists ::env(CLOCK_BALANCE_GATES)] } {
  set gates {}
  foreach pattern [concat $::env(CLOCK_BALANCE_GATES) $::env(CLOCK_BALANCE_REGISTERS)] {
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [regexp {^ICG|DF} [[$inst getMaster] getName]] } {
        lappend gates $inst
        incr matched
      }
    }
    if { $matched == 0 } {
      error "top_clock_balance.tcl: no clock gate or register matches $pattern"
    }
  }
  proc balanced_registers { inst } {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [registers_below [[$inst findITerm GCLK] getNet]]
    }
    return [list [$inst findITerm CLK]]
  }
  set below_gates [dict create]
  foreach gate $gates {
    foreach iterm [balanced_registers $gate] {
      dict set below_gates [[$iterm getInst] getName] 1
    }
  }
  set others {}
  dict for {name iterm} [port_registers] {
    if { ![dict exists $below_gates $name] } {
      lappend others $iterm
    }
  }
  if { [llength $others] == 0 } {
    error "top_clock_balance.tcl: no port register outside the balanced gates"
  }
  set port_mean [mean_arrival $others]
  record port_register_mean_ps [format "%.1f over %d registers" $port_mean [llength $others]]
  set goal $port_mean
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set registers [balanced_registers $gate]
    set mean [mean_arrival $registers]
    # the nets up the gate's clock path, each with the arrival at its
    # driver's output, up to the H-tree's drawn wires
    set here [$clock getNet]
    set driver [net_driver $here]
    set now [arrival [$driver getFirstOutput]]
    set best $here
    set best_off [expr { abs($mean - $goal) }]
    set net $here
    while { 1 } {
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
      if { [string match htree_leaf_* [$net getName]] || [string match htree_trunk_* [$net getName]] } {
        break
      }
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        break
      }
      set off [expr { abs($mean + [arrival [$driver getFirstOutput]] - $now - $goal) }]
      if { $off < $best_off } {
        set best $net
        set best_off $off
      }
    }
    if { $best ne $here } {
      set held [list [$gate isDoNotTouch] [$here isDoNotTouch] [$best isDoNotTouch]]
      $gate setDoNotTouch 0
      $here setDoNotTouch 0
      $best setDoNotTouch 0
      $clock disconnect
      $clock connect $best
      lassign $held gate_held here_held best_held
      $gate setDoNotTouch $gate_held
      $here setDoNotTouch $here_held
      $best setDoNotTouch $best_held
      lappend touched_nets $here $best
      incr balanced_gates
      # a buffer left without a load goes, with its net
      set here_driver [net_driver $here]
      if { [llength [$here getITerms]] == 1 && $here_driver ne "NULL" && [string match BUF* [[$here_driver getMaster] getName]] } {
        record "removed [$here_driver getName]" "left without a load"
        lappend removed_buffers $here_driver
        set touched_nets [lsearch -all -inline -not -exact $touched_nets $here]
        set held_nets [lsearch -all -inline -not -exact $held_nets $here]
        $here_driver setDoNotTouch 0
        $here setDoNotTouch 0
        odb::dbInst_destroy $here_driver
        odb::dbNet_destroy $here
        set here NULL
      }
    }
    record "gate [$gate getName]" [format "registers' mean %.1f ps against %.1f ps, clock to %s, %.1f ps off" \
      $mean $goal [$best getName] $best_off]
  }
}
record gates_balanced $balanced_gates


# Hold is repaired on the balanced clock, with the tree priced as
# sign-off prices it and the constraints read again, so that the port
# budgets count from the new mean.
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
record before_hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
repair_timing -hold -hold_margin $::env(CLOCK_BALANCE_HOLD_MARGIN)

# The new cells are legalized with the cells within 10 um of them free to
# make room. With all others locked, the margins' few free sites took a
# pixel input's hold cell 28 um away and broke its path's setup; with all
# free, the legalizer moved 6,085 cells.
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 10 * $dbu }]
set changed $new_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
set near [dict create]
foreach inst $changed {
  set x [lindex [$inst getLocation] 0]
  for { set bin [expr { ($x - $reach) / $reach }] } { $bin <= ($x + $reach) / $reach } { incr bin } {
    dict set near $bin 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $near [expr { [lindex [$inst getLocation] 0] / $reach }]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { [dict get $places $name] ne [$inst getLocation] } {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![string match htree_* [$net getName]] } {
      lappend touched_nets $net
    }
  }
}
record cells_added $added
record cells_resized $resized
record cells_moved $moved

set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
record rerouted_nets [llength $touched_nets]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_balance_drc.rpt -verbose 1
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
check_placement

# the same heads measured again on the new extraction
read_parasitics $::env(OBJECTS_DIR)/5_3_balance_after.spef
read_sdc $::env(GREIP_SDC)
set_propagated_clock [all_clocks]
record after_hold_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]]
record after_setup_ws_ps [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]]
foreach entry $plan {
  set head [lindex $entry 0]
  if { [lsearch -exact $removed_buffers $head] >= 0 } {
    continue
  }
  lassign [chain_of $head] stages reference
  set registers [registers_below [[$head findITerm Y] getNet]]
  set total 0.0
  foreach iterm $registers {
    set total [expr { $total + [arrival $iterm] }]
  }
  record "after [$head getName]" [format "%d stages, latency %.1f ps against %.1f ps" \
    [llength $stages] [expr { $total / [llength $registers] - [arrival $reference] }] $target]
}
close $summary
write_db $::env(BALANCE_RESULTS)/5_2_route.odb
