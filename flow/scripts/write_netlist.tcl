read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ports that the comparison leaves out
foreach port [$block getBTerms] {
  foreach pattern $::env(LEFT_OUT_PORTS) {
    if { [string match $pattern [$port getName]] } {
      $port disconnect
      odb::dbBTerm_destroy $port
      break
    }
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
