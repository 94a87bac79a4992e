# ======================================================================
# layout_image.tcl  Placed layout as boxes for layout_image.py
# ======================================================================

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
read_db [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$results/3_place.odb"}]
set block [ord::get_db_block]
set boxes [open $::env(LAYOUT_BOXES) w]

proc put_box {handle kind box} {
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $boxes die  [$block getDieArea]
put_box $boxes core [$block getCoreArea]
put_box $boxes keepout [[lindex [$block getObstructions] 0] getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^u_(acs_(fwd|bwd)[.]metric_q|bmu_(fwd|bwd)[.]bm_q)} [$inst getName]]} {
    set kind slice
  } elseif {[regexp {^u_(mbist[.]|(buf[.]u_bank_[ab][0-2]|cstore[.]u_sram)[.])} [$inst getName]]} {
    set kind test
  } elseif {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  put_box $boxes $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        put_box $boxes pin $box
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        put_box $boxes strap $box
      }
    }
  }
}
close $boxes
