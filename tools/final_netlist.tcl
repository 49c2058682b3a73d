read_db $::env(NETLIST_ODB)

# Scan outputs are taken off, as on the reference.
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
