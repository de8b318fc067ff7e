# Placed netlist for the equivalence check

read_db $::env(ODB_FILE)

# The scan outputs carry the chain ends, which the RTL ties low. They are
# left out of the check, so we drop the ports from this copy only.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_FILE)
