# The drawn tree's nets stay special wires until detailed routing is done,
# and neither estimate sees their metal. A SPEF read into the session makes
# the repairs treat every net as extracted, and they then buffer far less.
# Each repair of the clock-tree and global-route stages therefore first
# gives the tree's nets their extracted figures (htree_draw.tcl) as
# constraints: the wire capacitance as a net load, and the Elmore delay to
# each load pin as an assigned wire delay.
set ::htree_spef $::env(RESULTS_DIR)/4_cts_htree.spef
if { ![file exists $::htree_spef] } {
  error "htree_parasitics.tcl: no parasitics of the drawn tree in $::htree_spef"
}

proc htree_spef_nets { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set names [dict create]
  set nets {}
  set section ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] == 0 } {
      continue
    }
    set key [lindex $words 0]
    switch -glob -- $key {
      *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
        set section $key
      }
      *D_NET {
        set net [dict create name [lindex $words 1] total [lindex $words 2] driver "" loads {} caps {} resistors {}]
      }
      *END {
        lappend nets $net
        set section ""
      }
      *I - *P {
        if { $section eq "*CONN" } {
          if { [lindex $words 2] eq "O" } {
            dict set net driver [lindex $words 1]
          } else {
            dict lappend net loads [lindex $words 1]
          }
        }
      }
      default {
        if { $section eq "*NAME_MAP" && [string match {\**} $key] } {
          dict set names $key [lindex $words 1]
        } elseif { $section eq "*CAP" } {
          # a coupling counts as a capacitance to ground
          dict lappend net caps [lindex $words 1] [lindex $words end]
        } elseif { $section eq "*RES" } {
          dict lappend net resistors [lrange $words 1 3]
        }
      }
    }
  }
  return [list $names $nets]
}

proc htree_unmap { names word } {
  set parts [split $word :]
  set head [lindex $parts 0]
  if { [dict exists $names $head] } {
    set head [dict get $names $head]
  }
  return [string map {\\ ""} [join [concat [list $head] [lrange $parts 1 end]] /]]
}

# Elmore delay from the driver to each node, the tree walked from the driver
proc htree_elmore { net } {
  set cap [dict create]
  foreach { node value } [dict get $net caps] {
    dict set cap $node [expr { ([dict exists $cap $node] ? [dict get $cap $node] : 0.0) + $value }]
  }
  set links [dict create]
  foreach resistor [dict get $net resistors] {
    lassign $resistor a b ohms
    dict lappend links $a [list $b $ohms]
    dict lappend links $b [list $a $ohms]
  }
  set root [dict get $net driver]
  set order [list $root]
  set parent [dict create $root ""]
  set resistance [dict create $root 0.0]
  for { set index 0 } { $index < [llength $order] } { incr index } {
    set node [lindex $order $index]
    if { ![dict exists $links $node] } {
      continue
    }
    foreach link [dict get $links $node] {
      lassign $link next ohms
      if { ![dict exists $parent $next] } {
        dict set parent $next $node
        dict set resistance $next $ohms
        lappend order $next
      }
    }
  }
  set below [dict create]
  foreach node [lreverse $order] {
    set total [expr { [dict exists $cap $node] ? [dict get $cap $node] : 0.0 }]
    if { [dict exists $below $node] } {
      set total [expr { $total + [dict get $below $node] }]
    }
    dict set below $node $total
    set up [dict get $parent $node]
    if { $up ne "" } {
      dict set below $up [expr { ([dict exists $below $up] ? [dict get $below $up] : 0.0) + $total }]
    }
  }
  set delay [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    dict set delay $node [expr { [dict get $delay [dict get $parent $node]] + [dict get $resistance $node] * [dict get $below $node] }]
  }
  return $delay
}

# SPEF units: pF and ohm, so a delay in ps; the session counts fF
proc htree_price { } {
  lassign [htree_spef_nets $::htree_spef] names nets
  set scenes [lmap scene [get_scenes] { get_name $scene }]
  foreach net $nets {
    set name [htree_unmap $names [dict get $net name]]
    set_load [expr { 1000.0 * [dict get $net total] }] [get_nets $name]
    set delay [htree_elmore $net]
    set driver [get_pins [htree_unmap $names [dict get $net driver]]]
    foreach load [dict get $net loads] {
      if { ![dict exists $delay $load] } {
        error "htree_parasitics.tcl: $load has no path of resistors from the driver of $name"
      }
      foreach scene $scenes {
        set_assigned_delay -net -scene $scene -from $driver -to [get_pins [htree_unmap $names $load]] \
          [dict get $delay $load]
      }
    }
  }
}

foreach helper { repair_design_helper repair_timing_helper } {
  if { [info procs htree_plain_$helper] eq "" } {
    rename $helper htree_plain_$helper
    proc $helper { args } [format { htree_price ; htree_plain_%s {*}$args } $helper]
  }
}
