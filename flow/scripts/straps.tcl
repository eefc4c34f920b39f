# the flow sources its hooks inside a procedure
global strap_width strap_pitch strap_pair strap_phase

# m5 supply straps of the slice and of the top's own region, shared by the
# memory and pin placement and the grids
set strap_width 0.12
set strap_pitch 4.608
set strap_pair 1.152
set strap_phase 2.316

# an m5 pin keeps a wire's spacing from the straps, so that its wire can run straight in
proc clear_of_straps { value } {
  global strap_width strap_pitch strap_pair strap_phase
  set track 0.048
  set keep [expr { $strap_width / 2 + 0.072 + 0.012 - 1e-6 }]
  for { set step 0 } { $step < 12 } { incr step } {
    foreach candidate [list [expr { $value + $step * $track }] [expr { $value - $step * $track }]] {
      set free 1
      foreach center [list $strap_phase [expr { $strap_phase + $strap_pair }]] {
        set distance [expr { fmod($candidate - $center, $strap_pitch) }]
        set distance [expr { min(abs($distance), $strap_pitch - abs($distance)) }]
        if { $distance < $keep } {
          set free 0
        }
      }
      if { $free } {
        return $candidate
      }
    }
  }
  error "straps.tcl: no track near $value is clear of the straps"
}
