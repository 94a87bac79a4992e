# ======================================================================
# input_diodes_fix.tcl  Diodes pushed away by legalization put back
# ======================================================================

# input_diodes.tcl sets each new diode beside its gate, and detailed
# placement then moves it to the nearest free site. Under the north edge
# the port buffers, hold cells and the memory-test sequencer fill the
# rows, and in run r25 five first gates of input ports (the SRAM clock
# root buffer, the input buffers of rst_n and test_mode, two hold cells on
# scan_in) were left without a diode within 10 um. Run after detailed
# placement: each such gate gets a free legal site within 9 um of its
# outline, found here row by row on the site grid, for a diode of the
# port's net; a diode of that net that lies near no gate is moved there,
# else a new one is made. Where no site that near is free (trial t26 on
# r25's placement: five gates), the nearest movable logic cell within
# 9 um gives up its place to the diode and is legalized elsewhere, with
# every other cell held where it is. A gate with neither is reported and
# left (the routed check's diodes item then fails).

namespace eval ::eq_diode_fix {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  variable master [[ord::get_db] findMaster sg13g2_antennanp]

  proc near {a b reach} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 - $reach < $bx1 && $bx0 < $ax1 + $reach && $ay0 - $reach < $by1 && $by0 < $ay1 + $reach}
  }

  proc box {inst} {
    set b [$inst getBBox]
    list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
  }

  # the free site nearest to the gate, within reach of its outline:
  # {x y orient} in database units, or {}
  proc free_site {gate reach} {
    variable block
    variable master
    set gbox [box $gate]
    lassign $gbox gx0 gy0 gx1 gy1
    set window [list [expr {$gx0 - $reach}] [expr {$gy0 - $reach}] [expr {$gx1 + $reach}] [expr {$gy1 + $reach}]]
    set taken {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} { continue }
      set b [box $inst]
      if {[near $b $window 0]} { lappend taken $b }
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} { continue }
      set bb [$blockage getBBox]
      lappend taken [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach row [$block getRows] {
      set rb [$row getBBox]
      if {[$rb yMin] >= [lindex $window 3] || [$rb yMax] <= [lindex $window 1]} { continue }
      set step [[$row getSite] getWidth]
      set x0 [$rb xMin]
      set y [$rb yMin]
      set first [expr {max($x0, $x0 + (([lindex $window 0] - $x0) / $step) * $step)}]
      for {set x $first} {$x + $width <= min([$rb xMax], [lindex $window 2])} {incr x $step} {
        set candidate [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {![near $candidate $gbox $reach]} { continue }
        set clear 1
        foreach b $taken {
          if {[near $candidate $b 0]} { set clear 0; break }
        }
        if {!$clear} { continue }
        set distance [expr {abs(($x + $width / 2) - ($gx0 + $gx1) / 2) + abs(($y + $height / 2) - ($gy0 + $gy1) / 2)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [$row getOrient]]
        }
      }
    }
    lrange $best 1 end
  }
}

# the nearest movable logic cell within reach of the gate, at least as
# wide as a diode: not a clock-tree cell, diode, gate of an input port,
# filler or tap, and not fixed
proc ::eq_diode_fix::movable_cell {gate reach keep} {
  variable block
  variable master
  set gbox [box $gate]
  lassign $gbox gx0 gy0 gx1 gy1
  set best {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $keep} { continue }
    set m [$inst getMaster]
    if {[$m getType] ne "CORE" || [$m getWidth] < [$master getWidth]} { continue }
    set mname [$m getName]
    if {[regexp {antenna|fill|decap|tap|lgcp} $mname]} { continue }
    if {[regexp {^(clkbuf|delaybuf|clkleaf|clktrunk|clkload|clkfan|sramclk|input_diode)} [$inst getName]]} { continue }
    set b [box $inst]
    if {![near $b $gbox $reach]} { continue }
    lassign $b x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - ($gx0 + $gx1) / 2) + abs(($y0 + $y1) / 2 - ($gy0 + $gy1) / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lindex $best 1
}

proc eq_input_diodes_fix {} {
  set block $::eq_diode_fix::block
  set dbu $::eq_diode_fix::dbu
  set reach [expr {round(9 * $dbu)}]
  set check [expr {round(10 * $dbu)}]
  set moved 0
  set made 0
  set left {}
  set movers {}
  set took {}
  set firm_diodes {}
  # no gate of any input port gives up its place
  set port_gates {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} { continue }
    foreach term [[$port getNet] getITerms] {
      if {[$term isInputSignal]} { lappend port_gates [$term getInst] }
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} { continue }
    set net [$port getNet]
    set gates {}
    set diodes {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} { continue }
      set inst [$term getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
      } else {
        lappend gates $inst
      }
    }
    # diodes near no gate of the net may be moved
    set spare {}
    foreach diode $diodes {
      set used 0
      foreach gate $gates {
        if {[::eq_diode_fix::near [::eq_diode_fix::box $gate] [::eq_diode_fix::box $diode] $check]} { set used 1 }
      }
      if {!$used} { lappend spare $diode }
    }
    foreach gate $gates {
      set covered 0
      foreach diode $diodes {
        if {[::eq_diode_fix::near [::eq_diode_fix::box $gate] [::eq_diode_fix::box $diode] $check]} { set covered 1 }
      }
      if {$covered} { continue }
      set site [::eq_diode_fix::free_site $gate $reach]
      set displaced ""
      if {![llength $site]} {
        set displaced [::eq_diode_fix::movable_cell $gate $reach [concat $port_gates $movers]]
        if {$displaced eq ""} {
          lappend left [$port getName]:[$gate getName]
          continue
        }
        lassign [$displaced getLocation] x y
        set orient [$displaced getOrient]
        lappend movers $displaced
        lappend took "[$displaced getName]>[$port getName]"
      } else {
        lassign $site x y orient
      }
      if {[llength $spare]} {
        set diode [lindex $spare 0]
        set spare [lrange $spare 1 end]
        incr moved
      } else {
        set serial 0
        while {[$block findInst input_diode_fix_$serial] ne "NULL"} { incr serial }
        set diode [odb::dbInst_create $block $::eq_diode_fix::master input_diode_fix_$serial]
        [$diode findITerm A] connect $net
        lappend diodes $diode
        incr made
      }
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus [expr {$displaced eq "" ? "PLACED" : "FIRM"}]
      if {$displaced ne ""} { lappend firm_diodes $diode }
    }
  }
  # the displaced cells alone are legalized, every other cell held
  if {[llength $movers]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movers} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach diode $firm_diodes { $diode setPlacementStatus PLACED }
  }
  utl::info FLW 1085 "input diodes after legalization: $moved moved and $made made beside bare gates[expr {[llength $took] ? ", [llength $took] in the place of a cell moved away ([join $took {, }])" : ""}][expr {[llength $left] ? ", no site near [join $left {, }]" : ""}]"
}
eq_input_diodes_fix
