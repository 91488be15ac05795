# Placed database to DEF, for the sign-off's early run and the open viewers
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
}
