# the flow sources its hooks inside a procedure
global block stage_count target

set block [ord::get_db_block]

# the slice's own register latency at the slow corner, middle of its range
set target ""
set report [open $::env(SLICE_LATENCY_REPORT)]
foreach line [split [read $report] \n] {
  regexp {^register_latency_ps ([-0-9.]+) ([-0-9.]+)} $line -> earliest latest
}
close $report
if { ![info exists latest] } {
  error "htree_insertion.tcl: no register latency in $::env(SLICE_LATENCY_REPORT)"
}
set target [expr { ($earliest + $latest) / 2.0 }]

# registers below a net through the tree's buffers, and through the clock
# gates unless told otherwise; the gates met are kept in ::gates_met
proc registers_below { net { through_gates 1 } } {
  set registers {}
  set ::gates_met {}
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
        lappend ::gates_met $inst
        if { $through_gates } {
          set output [[$inst findITerm GCLK] getNet]
        }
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

proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

# measured from the head's input, or for a branch of a slice's tap from
# the tap's input, so that the tap and its wire to the branch count as they
# do for a tap of its own
proc subtree_latency { first registers } {
  estimate_parasitics -placement
  set reference $::reference_pin
  if { $reference eq "" } {
    set reference [$first findITerm A]
  }
  return [expr { [mean_arrival $registers] - [arrival $reference] }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net a buffer, or a pair of inverters, above a net of the tree; with
# through_chain, also the net above the tap and above each of its delay
# stages, but never the H-tree's leaf, whose length is matched
proc net_above { net tap { through_chain 0 } } {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    return NULL
  }
  if { $driver eq $tap || [string match htree_delay_* [$driver getName]] } {
    if { !$through_chain } {
      return NULL
    }
    set above [[$driver findITerm A] getNet]
    set upper [net_driver $above]
    if { $upper eq "NULL" || ![string match htree_delay_* [$upper getName]] } {
      return NULL
    }
    return $above
  }
  set master [[$driver getMaster] getName]
  if { [string match BUF* $master] } {
    return [[$driver findITerm A] getNet]
  }
  if { ![regexp {^(INV|CKINV)} $master] } {
    return NULL
  }
  set upper [net_driver [[$driver findITerm A] getNet]]
  if { $upper eq "NULL" || $upper eq $tap || ![regexp {^(INV|CKINV)} [[$upper getMaster] getName]] } {
    return NULL
  }
  return [[$upper findITerm A] getNet]
}

# A buffer or inverter of the tree whose output reaches no load, as a leaf
# buffer does once the gate that was its only load has climbed off it, is
# removed with its net, and so on up while the one above is left without a
# load; the H-tree's own cells stay
proc remove_unloaded { net } {
  global block
  while { $net ne "NULL" } {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || [string match htree_* [$driver getName]] || [$driver isDoNotTouch]
         || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return
    }
    set above [[$driver findITerm A] getNet]
    puts [format "htree_insertion.tcl: removes %s (%s), left without a load" \
      [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# A clock gate's registers hang a whole gate and its own tree below the
# leaf that the gate sits on, so they came 100 to 250 ps after the free
# registers of the same tap. Each gate climbs the tree, a buffer or a pair
# of inverters at a time, while that brings its registers nearer to the
# free ones.
proc raise_gate { gate tap free { through_chain 0 } } {
  set gated [registers_below [[$gate findITerm GCLK] getNet]]
  set clock [$gate findITerm CLK]
  set climbs 0
  set first_net [$clock getNet]
  estimate_parasitics -placement
  set late [expr { [mean_arrival $gated] - [mean_arrival $free] }]
  while { $climbs < 16 } {
    set below [$clock getNet]
    set above [net_above $below $tap $through_chain]
    if { $above eq "NULL" } {
      break
    }
    $clock disconnect
    $clock connect $above
    estimate_parasitics -placement
    set now [expr { [mean_arrival $gated] - [mean_arrival $free] }]
    if { abs($now) >= abs($late) } {
      $clock disconnect
      $clock connect $below
      break
    }
    set late $now
    incr climbs
  }
  if { $climbs > 0 } {
    remove_unloaded $first_net
  }
  return [list $climbs $late]
}

# a buffer of the tap's own cell ahead of the tap, on the end of its leaf
proc delay_stage { first } {
  global block stage_count
  set leaf [[$first findITerm A] getNet]
  set stage [odb::dbInst_create $block [$first getMaster] "htree_delay_[incr stage_count]"]
  set net [odb::dbNet_create $block "[$stage getName]_out"]
  $net setSigType CLOCK
  $leaf setDoNotTouch 0
  $first setDoNotTouch 0
  [$first findITerm A] disconnect
  [$stage findITerm A] connect $leaf
  [$stage findITerm Y] connect $net
  [$first findITerm A] connect $net
  $stage setLocation {*}[$first getLocation]
  $stage setPlacementStatus PLACED
  foreach object [list $leaf $first $stage] {
    $object setDoNotTouch 1
  }
  return $stage
}

# buffer stages ahead of a subtree until the mean latency of its registers
# meets the slice's; returns the new head of the chain and the latency
proc add_stages { first registers } {
  global target
  set latency [subtree_latency $first $registers]
  set step 15.0
  set stages 0
  while { $target - $latency > $step / 2 && $stages < 30 } {
    set first [delay_stage $first]
    set previous $latency
    set latency [subtree_latency $first $registers]
    set step [expr { max($latency - $previous, 1.0) }]
    incr stages
  }
  return [list $first $latency $stages]
}

# mean latency of the registers and their mean square distance from the
# slice's latency, both measured as subtree_latency measures
proc latency_and_spread { first registers } {
  global target
  estimate_parasitics -placement
  set reference $::reference_pin
  if { $reference eq "" } {
    set reference [$first findITerm A]
  }
  set start [arrival $reference]
  set total 0.0
  set squares 0.0
  foreach iterm $registers {
    set latency [expr { [arrival $iterm] - $start }]
    set total [expr { $total + $latency }]
    set squares [expr { $squares + ($latency - $target) ** 2 }]
  }
  set count [llength $registers]
  return [list [expr { $total / $count }] [expr { $squares / $count }]]
}

# A stage moves a subtree by about 30 ps at the slow corner, so a head's
# mean latency could stay up to 15 ps from the slice's; at route the
# registers at the top's ports then spread over 82 ps at SS. The chain's
# last stage, the one that drives the head, takes the buffer size that
# brings the head's registers nearest the slice's latency in the mean
# square, which also weighs the free registers below a gate that climbed
# above that stage. The top stage keeps its size, since the drawn H-tree
# lands on its input pin (htree_draw.tcl).
proc trim_stage { first head registers } {
  lassign [latency_and_spread $first $registers] latency spread
  set stage [net_driver [[$head findITerm A] getNet]]
  if { $stage eq "NULL" || $stage eq $first || ![string match htree_delay_* [$stage getName]] } {
    return $latency
  }
  $stage setDoNotTouch 0
  set best_master [$stage getMaster]
  set best_latency $latency
  set best_spread $spread
  foreach master $::trim_masters {
    $stage swapMaster $master
    lassign [latency_and_spread $first $registers] trial trial_spread
    if { $trial_spread < $best_spread } {
      set best_master $master
      set best_latency $trial
      set best_spread $trial_spread
    }
  }
  $stage swapMaster $best_master
  $stage setDoNotTouch 1
  return $best_latency
}
set ::trim_masters {}
foreach name [split $::env(HTREE_TRIM_CELLS)] {
  if { $name eq "" } {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "htree_insertion.tcl: no cell $name"
  }
  lappend ::trim_masters $master
}

# The free registers that a gate is matched to: those in its own half of
# the strip, north or south, where it has any. A channel's tap serves the
# channel's whole height, and a pixel stage's gate there, matched to the
# mean of all the tap's free registers, left the pixel stage's data
# registers up to 22 ps (at the tree stage's estimate) from its own free
# registers, which take pins of the same port group.
proc margin_free { gate free } {
  global block
  set core [$block getCoreArea]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
  set side [expr { [lindex [$gate getLocation] 1] < $middle }]
  set same {}
  foreach iterm $free {
    if { ([lindex [[$iterm getInst] getLocation] 1] < $middle) == $side } {
      lappend same $iterm
    }
  }
  return [expr { [llength $same] > 0 ? $same : $free }]
}

# The subtrees below the top's taps, or below a slice tap's two branches
# (htree_build.tcl), are shorter than the slice's own tree, so each gets
# buffer stages ahead of it until the mean latency of its registers meets
# the slice's. Buffers scale with the corner as the slice's tree does. A
# gate whose registers are still late after climbing its tap's tree then
# climbs on through the tap and the stages, and the subtree gets more
# stages if that leaves it early.
set stage_count 0
foreach name $::htree_heads {
  set tap [$block findInst $name]
  set ::reference_pin ""
  if { [string match htree_branch_* $name] } {
    set ::reference_pin [[net_driver [[$tap findITerm A] getNet]] findITerm A]
  }
  set free [registers_below [[$tap findITerm Y] getNet] 0]
  set gates $::gates_met
  foreach gate $gates {
    if { [llength $free] == 0 } {
      break
    }
    lassign [raise_gate $gate $tap [margin_free $gate $free]] climbs late
    puts [format "htree_insertion.tcl: %s climbs %d levels, its registers now %.1f ps after the free ones of %s" \
      [$gate getName] $climbs $late $name]
  }
  set registers [registers_below [[$tap findITerm Y] getNet]]
  if { [llength $registers] == 0 } {
    error "htree_insertion.tcl: no register below $name"
  }
  set before [subtree_latency $tap $registers]
  lassign [add_stages $tap $registers] first latency stages
  set raised 0
  foreach gate $gates {
    if { [llength $free] == 0 } {
      break
    }
    lassign [raise_gate $gate $tap [margin_free $gate $free] 1] climbs late
    if { $climbs > 0 } {
      incr raised
      puts [format "htree_insertion.tcl: %s climbs %d stages above %s, its registers now %.1f ps after the free ones" \
        [$gate getName] $climbs $name $late]
    }
  }
  if { $raised > 0 } {
    lassign [add_stages $first $registers] first latency more
    incr stages $more
  }
  set untrimmed $latency
  set latency [trim_stage $first $tap $registers]
  puts [format "htree_insertion.tcl: %s, %d registers, latency %.1f ps, %d stages, %.1f ps, last stage %s: %.1f ps against %.1f ps" \
    $name [llength $registers] $before $stages $untrimmed [[[net_driver [[$tap findITerm A] getNet]] getMaster] getName] $latency $target]
}
