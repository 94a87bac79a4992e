# ======================================================================
# move_macro.tcl  Placed database with an SRAM in the keep-out
# ======================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set macro [$block findInst u_cstore.u_sram.u_macro]
$macro setPlacementStatus PLACED
$macro setLocation [$keepout xMin] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$macro setPlacementStatus FIRM
write_db $::env(BAD_ODB)
