# The placed netlist for the equivalence check, without the scan outputs.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(VERILOG_FILE)
