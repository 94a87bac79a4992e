# ======================================================================
# mbist_place.tcl  Memory test registers fixed beside their pins
# ======================================================================

# The sequencer's broadcast nets reach the collars at all seven SRAMs,
# so they span the core wherever the sequencer stands and pull it
# nowhere. Left to the placer it went beside the centroid store, about
# 1.3 mm from its north pins, and with only its port registers fixed
# under the pins it went into the band of the west bank pair. Its
# registers are therefore fixed in a block under the north core edge,
# below its pins, and its logic is placed round them.
#
# A collar register that is the farthest leaf of a broadcast net is
# pulled towards the other collars as hard as towards its own pin, and
# those of the centroid store lay up to 260 um from their pins. Each
# collar register that drives a pin of its own macro, through gates at
# most, is fixed in one of the rows in front of the macro's pin edge, as
# near to the mean of those pins as a free site allows.
#
# Sourced before both global placements. Before the first the pins are
# not placed yet, and the sequencer's block stands below the middle of
# the north edge of the column between the two north SRAMs, where the
# north pins lie; before the second it stands below the pins. The
# registers are released after the second (legalize.tcl).

namespace eval ::eq_mbist_place {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
  variable site  [expr {round(0.48 * $dbu)}]
  variable rows  [dict create]
  variable used  [dict create]

  # rows by their lower edge, and the sites that fixed cells hold; the
  # memory test registers fixed before the first placement are placed
  # again
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]
        || [regexp {^(u_mbist|u_buf[.]u_bank_[ab][0-2]|u_cstore[.]u_sram)[.]} [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # the row at y that holds [x, x + width), or nothing
  proc row_at {x y width} {
    variable rows
    if {![dict exists $rows $y]} {
      return {}
    }
    foreach row [dict get $rows $y] {
      lassign $row left right orient
      if {$x >= $left && $x + $width <= $right} {
        return $row
      }
    }
    return {}
  }

  proc free {x y width} {
    variable used
    if {![dict exists $used $y]} {
      return 1
    }
    foreach span [dict get $used $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        return 0
      }
    }
    return 1
  }

  # nearest free site to x in the row at y, within reach; {} if none
  proc nearest {x y width reach} {
    variable site
    set start [expr {round(double($x) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        set row [row_at $candidate $y $width]
        if {[llength $row] && [free $candidate $y $width]} {
          return [list $candidate [lindex $row 2]]
        }
      }
    }
    return {}
  }

  proc fix {inst x y orient} {
    variable used
    variable dbu
    # FIRM from the first placement; a fixed instance cannot be moved
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend used $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }

  # best free site over the rows at the y values given, counting the
  # distance to (x, y0)
  proc place_near {inst x y0 ys reach} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y $ys {
      set found [nearest [expr {$x - $width / 2}] $y $width $reach]
      if {![llength $found]} {
        continue
      }
      lassign $found site_x orient
      set cost [expr {abs($site_x + $width / 2 - $x) + abs($y - $y0)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $site_x $y $orient]
      }
    }
    if {![llength $best]} {
      utl::error FLW 1064 "no free site for [$inst getName] near its pins"
    }
    lassign $best cost site_x y orient
    fix $inst $site_x $y $orient
    return $cost
  }

  # Through buffers from an input port to a register's D pin, or from a
  # register's Q pin to an output port
  proc port_register {port} {
    set pending [list [$port getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isSequential] && (($pin eq "D" && [$iterm isInputSignal]) || ($pin eq "Q" && [$iterm isOutputSignal]))} {
          return $inst
        }
        if {[string match sg13g2_buf_* [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
    utl::error FLW 1061 "no register at port [$port getName]"
  }

  # Pins of the macro that a register's output reaches through gates
  proc macro_pins {register macro} {
    set pins {}
    set output [$register findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return {}
    }
    set seen [dict create]
    set pending [list [$output getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$inst eq $macro} {
          lappend pins $iterm
          continue
        }
        if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]
            || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
    return $pins
  }

  proc register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]}]
  }
}

set eq_block [ord::get_db_block]
set eq_dbu   [$eq_block getDbUnitsPerMicron]
set eq_core  [$eq_block getCoreArea]
set eq_row   [expr {round(3.78 * $eq_dbu)}]

# ---------------------------------------------------------------- sequencer
set eq_ports {}
set eq_pin_x {}
foreach name {mbist_start mbist_done mbist_fail} {
  set port [$eq_block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 1062 "port $name not found"
  }
  set register [::eq_mbist_place::port_register $port]
  if {![string match u_mbist.* [$register getName]]} {
    utl::error FLW 1063 "$name reaches [$register getName], not a register of u_mbist"
  }
  lappend eq_ports $register
  lassign [$port getFirstPinLocation] placed x y
  if {$placed} {
    lappend eq_pin_x $x
  }
}

# below the pins, or the middle of the column between the north SRAMs
if {[llength $eq_pin_x] == 3} {
  set eq_centre [expr {([lindex $eq_pin_x 0] + [lindex $eq_pin_x 1] + [lindex $eq_pin_x 2]) / 3}]
} else {
  set eq_west [$eq_core xMin]
  set eq_east [$eq_core xMax]
  foreach inst [$eq_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] == [$eq_core yMax]} {
      if {[$box xMax] <= ([$eq_core xMin] + [$eq_core xMax]) / 2} {
        set eq_west [expr {max($eq_west, [$box xMax])}]
      } else {
        set eq_east [expr {min($eq_east, [$box xMin])}]
      }
    }
  }
  set eq_centre [expr {($eq_west + $eq_east) / 2}]
}

# Port registers first, nearest the pins, then the others by name, eight
# to a row in every other row from the second under the north edge, so
# that the logic between them has room
set eq_sequencer $eq_ports
set eq_others {}
foreach inst [$eq_block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && [::eq_mbist_place::register $inst] && $inst ni $eq_ports} {
    lappend eq_others [$inst getName]
  }
}
foreach name [lsort -dictionary $eq_others] {
  lappend eq_sequencer [$eq_block findInst $name]
}
set eq_index 0
foreach inst $eq_sequencer {
  set y [expr {[$eq_core yMax] - (2 + 2 * ($eq_index / 8)) * $eq_row}]
  ::eq_mbist_place::place_near $inst $eq_centre $y [list $y] [expr {100 * $eq_dbu}]
  incr eq_index
}
utl::info FLW 1065 [format "Sequencer: %d registers under the north edge at x = %.2f um%s" [llength $eq_sequencer] \
  [expr {$eq_centre / double($eq_dbu)}] [expr {[llength $eq_pin_x] == 3 ? ", below its pins" : ", pins not placed yet"}]]

# ---------------------------------------------------------------- collars
# Up to three rows in front of the pin edge, within 100 um of the pins
foreach macro [$eq_block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {[.]u_macro$} [$macro getName] ""]
  set box [$macro getBBox]
  lassign [[$macro findITerm A_BIST_CLK] getAvgXY] ok pin_x pin_y
  set south [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
  set edge  [expr {$south ? [$box yMin] : [$box yMax]}]
  set ys {}
  foreach y [lsort -integer [dict keys $::eq_mbist_place::rows]] {
    if {($south && $y + $eq_row <= $edge) || (!$south && $y >= $edge)} {
      lappend ys $y
    }
  }
  set ys [expr {$south ? [lrange [lreverse $ys] 0 2] : [lrange $ys 0 2]}]

  # Registers that drive one pin go first, then those that drive many
  set drivers {}
  foreach inst [$eq_block getInsts] {
    if {![string match $wrapper.* [$inst getName]] || ![::eq_mbist_place::register $inst]} {
      continue
    }
    set pins [::eq_mbist_place::macro_pins $inst $macro]
    if {[llength $pins]} {
      lappend drivers [list [llength $pins] [$inst getName] $pins]
    }
  }
  set count 0
  set worst 0
  foreach driver [lsort -integer -index 0 [lsort -dictionary -index 1 $drivers]] {
    lassign $driver pin_count name pins
    set inst [$eq_block findInst $name]
    set sum 0
    foreach pin $pins {
      lassign [$pin getAvgXY] ok x y
      incr sum $x
    }
    set cost [::eq_mbist_place::place_near $inst [expr {$sum / [llength $pins]}] $edge $ys [expr {100 * $eq_dbu}]]
    set worst [expr {max($worst, $cost)}]
    incr count
  }
  if {!$count} {
    utl::error FLW 1066 "$wrapper: no collar register drives a pin of [$macro getName]"
  }
  utl::info FLW 1067 [format "%s: %d collar registers in front of its pins, up to %.1f um from their mean pin" \
    $wrapper $count [expr {$worst / double($eq_dbu)}]]
}
