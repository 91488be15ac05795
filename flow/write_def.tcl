# Stage database to DEF and netlist, for sign-off, the open viewers and the equivalence check
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
}

# The equivalence check compares the functional ports only, since the RTL ties the scan
# outputs low and the layout drives them from the chains.
if {[info exists ::env(STAGE_FUNCTIONAL_NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_FUNCTIONAL_NETLIST)
}
