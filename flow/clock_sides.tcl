# ======================================================================
# clock_sides.tcl  Clock buffers back to their sinks' side of an SRAM
# ======================================================================

# The tree builder left whole subtrees of the read-capture clocks on the
# far side of a bank SRAM from their registers (r10), so their nets ran
# round the macro. Each tree buffer whose sinks lie mostly across an SRAM
# from it goes to the centre of those sinks; detailed placement follows.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}

proc across {box x y bx by} {
  if {$x < [$box xMin] || $x > [$box xMax] || $bx < [$box xMin] || $bx > [$box xMax]} {
    return 0
  }
  return [expr {($y > [$box yMax] && $by < [$box yMin]) || ($y < [$box yMin] && $by > [$box yMax])}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] bx by
  set sinks {}
  foreach term [[$output getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend sinks [[$term getInst] getLocation]
    }
  }
  foreach box $srams {
    set far {}
    foreach sink $sinks {
      if {[across $box {*}$sink $bx $by]} {
        lappend far $sink
      }
    }
    if {[llength $far] * 2 > [llength $sinks]} {
      set sum_x 0
      set sum_y 0
      foreach sink $far {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      $inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      incr moved
      break
    }
  }
}
utl::info FLW 960 "$moved clock buffers moved to their sinks' side of an SRAM"
detailed_placement
