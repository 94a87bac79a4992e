# ======================================================================
# input_diodes.tcl  Antenna diode beside each input's first gates
# ======================================================================

# The block's abstract carries no antenna areas, so the chip's antenna
# check never sees the gates behind an input pin, and a long chip-level
# wire there can break the ratio. Each gate that an input port drives
# gets a diode beside it on the port's net.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set net [$port getNet]
  set gates {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend gates [$term getInst]
    }
  }
  foreach gate $gates {
    set inst [odb::dbInst_create $block $diode input_diode_$added]
    [$inst findITerm A] connect $net
    lassign [$gate getLocation] x y
    $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 976 "$added antenna diodes beside the gates of the input ports"
