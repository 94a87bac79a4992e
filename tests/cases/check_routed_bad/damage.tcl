# ======================================================================
# damage.tcl  Routed database with a planted routed-check fault
# ======================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "all"}]
if {$fault ni {all slices keepout layers topmetal2 clock diode sram_clock sram_bist_clock}} {
  utl::error FLW 1028 "damage: unknown fault $fault"
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set centre_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set centre_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

# Delay cells in series in front of an input pin, all placed at (x, y)
proc delay_chain {iterm count x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set net    [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $master damage_delay_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block damage_delay_${i}_net]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  $iterm connect $net
}

# ---------------------------------------------------------------- slice register 10 um off
if {$fault in {all slices}} {
  set handle [open $::env(SITES)]
  gets $handle header
  gets $handle line
  close $handle
  set register [$block findInst [lindex [split $line "\t"] 0]]
  lassign [$register getLocation] x y
  $register setPlacementStatus PLACED
  $register setLocation [expr {$x + 10 * $dbu}] $y
}

# ---------------------------------------------------------------- signal wire
# Metal1 across the keep-out for all, Metal2 across it for keepout alone,
# Metal1 20 um below it for layers alone
if {$fault in {all keepout layers}} {
  set layer [expr {$fault eq "keepout" ? "Metal2" : "Metal1"}]
  set wire_y [expr {$fault eq "layers" ? [$keepout yMin] - 20 * $dbu : $centre_y}]
  set net [odb::dbNet_create $block damage_[string tolower $layer]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [expr {$centre_x - 20 * $dbu}] $wire_y
  $encoder addPoint [expr {$centre_x + 20 * $dbu}] $wire_y
  $encoder end
}

# ---------------------------------------------------------------- TopMetal2 straps
# Two wide straps 2 um apart over 100 um
if {$fault in {all topmetal2}} {
  set strap [odb::dbNet_create $block damage_topmetal2]
  $strap setSpecial
  $strap setSigType POWER
  set swire [odb::dbSWire_create $strap ROUTED]
  set layer [$tech findLayer TopMetal2]
  odb::dbSBox_create $swire $layer $centre_x $centre_y [expr {$centre_x + 100 * $dbu}] [expr {$centre_y + 6 * $dbu}] STRIPE
  odb::dbSBox_create $swire $layer $centre_x [expr {$centre_y + 8 * $dbu}] [expr {$centre_x + 100 * $dbu}] [expr {$centre_y + 14 * $dbu}] STRIPE
}

# ---------------------------------------------------------------- late register clock
# Four delay cells (about 0.6 ns each at the slow corner) in front of
# one register's clock pin put it well past the latest clock of the
# block, so the check names it. The register is the first flip-flop by
# name that is not a slice register and lies 50 um clear of the keep-out.
if {$fault eq "clock"} {
  set slice_registers {}
  set handle [open $::env(SITES)]
  gets $handle header
  while {[gets $handle line] >= 0} {
    dict set slice_registers [lindex [split $line "\t"] 0] 1
  }
  close $handle
  set margin [expr {50 * $dbu}]
  set candidates {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] ||
        [dict exists $slice_registers [$inst getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin &&
        [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
      continue
    }
    lappend candidates [$inst getName]
  }
  if {![llength $candidates]} {
    utl::error FLW 1029 "damage: no register for the clock fault"
  }
  set register [$block findInst [lindex [lsort $candidates] 0]]
  lassign [$register getLocation] x y
  delay_chain [$register findITerm CLK] 4 [expr {$x + [[$register getMaster] getWidth]}] $y
  puts "damage: clock of [$register getName] behind 4 delay cells"
}

# ---------------------------------------------------------------- missing input diode
# The first input port by name (the clock port left out) with a gate
# whose only diode within 10 um is removed.
if {$fault eq "diode"} {
  set removed ""
  set ports {}
  foreach port [$block getBTerms] {
    lappend ports [$port getName]
  }
  foreach name [lsort $ports] {
    set port [$block findBTerm $name]
    set net  [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set diodes {}
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$term getInst]
      } else {
        lappend loads [$term getInst]
      }
    }
    foreach load $loads {
      set box [$load getBBox]
      set near {}
      foreach diode $diodes {
        set other [$diode getBBox]
        if {[$other xMin] < [$box xMax] + 10 * $dbu && [$other xMax] > [$box xMin] - 10 * $dbu &&
            [$other yMin] < [$box yMax] + 10 * $dbu && [$other yMax] > [$box yMin] - 10 * $dbu} {
          lappend near $diode
        }
      }
      if {[llength $near] == 1} {
        set removed "[[lindex $near 0] getName] beside [$load getName] on [$port getName]"
        odb::dbInst_destroy [lindex $near 0]
        break
      }
    }
    if {$removed ne ""} {
      break
    }
  }
  if {$removed eq ""} {
    utl::error FLW 1030 "damage: no input diode that a gate depends on alone"
  }
  puts "damage: diode $removed removed"
}

# ---------------------------------------------------------------- late SRAM clock
# Four delay cells in front of the first SRAM clock pin by name, beside
# the buffer that drives it, cost it far more than its lead.
if {$fault eq "sram_clock"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set macro [$block findInst [lindex [lsort $macros] 0]]
  set clock_pin [$macro findITerm A_CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1031 "damage: the clock of [$macro getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  delay_chain $clock_pin 4 [expr {$x + [[[$driver getInst] getMaster] getWidth]}] $y
  puts "damage: clock of [$macro getName] behind 4 delay cells"
}

# ---------------------------------------------------------------- SRAM test clock on the tree
# A_BIST_CLK of the first SRAM by name leaves its branch for the clock
# net of the nearest register, a leaf of the register tree, as if the
# flow had left it on the tree: A_CLK keeps its early branch.
if {$fault eq "sram_bist_clock"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set macro [$block findInst [lindex [lsort $macros] 0]]
  set bist_pin [$macro findITerm A_BIST_CLK]
  set branch [$bist_pin getNet]
  if {$branch eq "NULL" || $branch ne [[$macro findITerm A_CLK] getNet]} {
    utl::error FLW 1032 "damage: A_BIST_CLK of [$macro getName] is not on the net of its A_CLK"
  }
  lassign [$bist_pin getAvgXY] ok pin_x pin_y
  set nearest ""
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net eq $branch} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net [$inst getName]]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 1033 "damage: no register clock net for the SRAM test clock fault"
  }
  lassign $nearest distance net register
  $bist_pin disconnect
  $bist_pin connect $net
  puts "damage: A_BIST_CLK of [$macro getName] moved from [$branch getName] to [$net getName], the clock net of $register"
}

write_db $::env(BAD_ODB)
