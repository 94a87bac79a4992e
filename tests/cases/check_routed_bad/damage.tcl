# ======================================================================
# damage.tcl  Routed database with slice, keep-out and layer faults
# ======================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- slice register 10 um off
set handle [open $::env(SITES)]
gets $handle header
gets $handle line
close $handle
set register [$block findInst [lindex [split $line "\t"] 0]]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation [expr {$x + 10 * $dbu}] $y

# ---------------------------------------------------------------- keep-out
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set centre_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set centre_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

# A Metal1 signal wire across the keep-out
set net [odb::dbNet_create $block damage_metal1]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint [expr {$centre_x - 20 * $dbu}] $centre_y
$encoder addPoint [expr {$centre_x + 20 * $dbu}] $centre_y
$encoder end

# Two wide TopMetal2 straps 2 um apart over 100 um
set strap [odb::dbNet_create $block damage_topmetal2]
$strap setSpecial
$strap setSigType POWER
set swire [odb::dbSWire_create $strap ROUTED]
set layer [$tech findLayer TopMetal2]
odb::dbSBox_create $swire $layer $centre_x $centre_y [expr {$centre_x + 100 * $dbu}] [expr {$centre_y + 6 * $dbu}] STRIPE
odb::dbSBox_create $swire $layer $centre_x [expr {$centre_y + 8 * $dbu}] [expr {$centre_x + 100 * $dbu}] [expr {$centre_y + 14 * $dbu}] STRIPE

write_db $::env(BAD_ODB)
