# Candidate netlist for eqcheck: the placed design without taps and without the scan outputs

read_db $::env(PGD_ODB)
set block [ord::get_db_block]

# The RTL ties scan_out low and the chains drive it, so both sides leave it out.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(PGD_NETLIST)
