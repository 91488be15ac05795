# Supply connections
# Every cell and macro must have its supply pins on VDD and VSS, and every shape of both
# grids must join the M8 pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
