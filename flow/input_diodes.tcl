# ======================================================================
# input_diodes.tcl  Antenna diode beside each input's first gates
# ======================================================================

# The block's abstract carries no antenna areas, so the chip's antenna
# check never sees the gates behind an input pin, and a long chip-level
# wire there can break the ratio. Each gate that an input port drives
# gets a diode beside it on the port's net.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added 0
set serial 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set net [$port getNet]
  set gates {}
  set diodes {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [[$term getInst] getLocation]
    } else {
      lappend gates [$term getInst]
    }
  }
  # a gate with a diode of the net within 10 um keeps it; repair that put
  # a new gate on the port's net gets one of its own when run again
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set near 0
    foreach at $diodes {
      if {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y) <= 10 * $dbu} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    while {[$block findInst input_diode_$serial] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $diode input_diode_$serial]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 976 "$added antenna diodes added beside the gates of the input ports"
