# the flow sources its hooks inside a procedure
global block db dbu buffer_master

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# port buffers take the smallest buffer of the first library that has one
set buffer_master NULL
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if { $buffer_master eq "NULL" && [string match BUFx2_* [$master getName]] } {
      set buffer_master $master
    }
  }
}
set longest 1000
set column_width 5.0
set long_hop 50.0

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_position { port } {
  set box [$port getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a port buffer next to the pin, so that the chain ends drive and load like
# every other switching port; the detailed placer legalizes it
proc add_port_buffer { port name } {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set core [$block getCoreArea]
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  lassign [port_position $port] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $height) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_tie { inst } {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the net that the chain's first SI reads, behind a buffer at scan_in
proc chain_input { port } {
  global block
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if { [llength $loads] } {
    error "scan_stitch.tcl: [$port getName] already drives logic"
  }
  set buffer [add_port_buffer $port "scan_buffer_[regsub -all {\W} [$port getName] _]"]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $inner
  return $inner
}

# scan_out is tied low in the netlist: the tie cell goes and the last QN
# drives the port, through the port buffer that placement put in or a new one
proc chain_output { port last } {
  global block
  set net [$port getNet]
  set source [[$last findITerm QN] getNet]
  if { $source eq "NULL" } {
    set source [odb::dbNet_create $block "[$last getName]_scan"]
    [$last findITerm QN] connect $source
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [is_buffer $driver] } {
      set input [[$driver findITerm A] getNet]
      foreach tie_iterm [$input getITerms] {
        if { [$tie_iterm isOutputSignal] && [is_tie [$tie_iterm getInst]] } {
          [$driver findITerm A] disconnect
          [$driver findITerm A] connect $source
          odb::dbInst_destroy [$tie_iterm getInst]
          odb::dbNet_destroy $input
          return
        }
      }
      error "scan_stitch.tcl: [$port getName] is driven by logic, not tied low"
    } elseif { [is_tie $driver] } {
      odb::dbInst_destroy $driver
      set buffer [add_port_buffer $port "scan_buffer_[regsub -all {\W} [$port getName] _]"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      return
    } else {
      error "scan_stitch.tcl: [$port getName] is driven by logic, not tied low"
    }
  }
  error "scan_stitch.tcl: [$port getName] has no driver"
}

# the chains of this level, by index of scan_in; others pass to hardened blocks
set inputs [lsort -integer $::env(GREIP_SCAN_CHAINS)]
set chains [llength $inputs]
if { $chains == 0 } {
  error "scan_stitch.tcl: no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops [concat [list $inst] [center $inst]]
  }
}
set count [llength $flops]
if { $count > $chains * $longest } {
  error "scan_stitch.tcl: $count scan flip-flops need more than $chains chains of $longest"
}

# each chain takes a strip of the die, west to east, and leaves its ports
# along the south half of the strip and comes back along the north half,
# so that both ends lie near its scan_in and scan_out pins
set flops [lsort -integer -index 1 $flops]
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set end [expr { ($chain + 1) * $count / $chains }]
  set strip [lrange $flops $start [expr { $end - 1 }]]
  set start $end
  set index [lindex $inputs $chain]
  set port_x [lindex [port_position [$block findBTerm "scan_in\[$index\]"]] 0]
  set middle [lindex [lsort -integer [lmap flop $strip { lindex $flop 2 }]] [expr { [llength $strip] / 2 }]]
  set ordered {}
  foreach flop $strip {
    lassign $flop inst x y
    set column [expr { int(abs($x - $port_x) / ($column_width * $dbu)) }]
    set away [expr { $column % 2 ? -$y : $y }]
    if { $y < $middle } {
      lappend ordered [list $inst 0 $column $away]
    } else {
      lappend ordered [list $inst 1 [expr { -$column }] [expr { -$away }]]
    }
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $ordered]]]

  set previous [chain_input [$block findBTerm "scan_in\[$index\]"]]
  set last NULL
  set hops 0
  foreach item $ordered {
    set inst [lindex $item 0]
    # A long hop, as over a hardened block, gets a buffer at its start, so
    # that the functional net of the flip-flop before it carries no long
    # scan wire and the hop is buffered on its own net.
    if { $last ne "NULL" } {
      lassign [center $last] from_x from_y
      lassign [center $inst] to_x to_y
      if { abs($to_x - $from_x) + abs($to_y - $from_y) > $long_hop * $dbu } {
        set buffer [odb::dbInst_create $block $buffer_master "scan_hop_[incr hops]_$index"]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "[$buffer getName]_out"]
        [$buffer findITerm Y] connect $previous
      }
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set last $inst
  }
  chain_output [$block findBTerm "scan_out\[$index\]"] $last
  puts "scan_stitch.tcl: chain $index has [llength $ordered] flip-flops and $hops buffered hops"
}

# the port and hop buffers are new cells, so their supply pins join the grid here
global_connect
