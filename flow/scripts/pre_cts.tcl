# the flow sources its hooks inside a procedure
global block

set block [ord::get_db_block]

# clock wires are priced at m5, not at the platform's average layer
set_wire_rc -clock -layer M5

# Memory clock pins leave the clock nets while the tree is built and join
# the register tree afterwards (post_cts.tcl). Left on, they become a macro
# tree of their own that is balanced apart from the registers, which costs
# hold buffers on every memory path.
set ::memory_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getType] ne "BLOCK" } {
        continue
      }
      lappend ::memory_clocks [list [$iterm getInst] [$iterm getMTerm] [$port getNet]]
      $iterm disconnect
    }
  }
}
puts "pre_cts.tcl: [llength $::memory_clocks] memory clock pins taken off the clock nets"
