# ======================================================================
# lef_check.tcl  LEF abstract against the routed database
# ======================================================================
# Run by check_views.tcl. Prints one PASS or FAIL line per item.

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width  [expr {[$die xMax] - $origin_x}]
set height [expr {[$die yMax] - $origin_y}]

set failures 0
proc verdict {item passed detail} {
  puts [format "%-6s%-30s%s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [format "%.3f" [expr {$value / double($::dbu)}]]
}

# Boxes relative to the die's lower left corner
proc local {box} {
  list [expr {[$box xMin] - $::origin_x}] [expr {[$box yMin] - $::origin_y}] \
       [expr {[$box xMax] - $::origin_x}] [expr {[$box yMax] - $::origin_y}]
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 == 0}             { lappend edges west }
  if {$x1 == $::width}      { lappend edges east }
  if {$y0 == 0}             { lappend edges south }
  if {$y1 == $::height}     { lappend edges north }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

# Area of the union of boxes, clipped to a window, by cells of the
# boxes' own coordinate grid
proc union_area {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($wx0, min($wx1, $x0))}] [expr {max($wx0, min($wx1, $x1))}]
    lappend ys [expr {max($wy0, min($wy1, $y0))}] [expr {max($wy0, min($wy1, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# ---------------------------------------------------------------- read the abstract
set lef $::env(VIEWS_LEF)
if {[catch {read_lef -library $lef} message]} {
  verdict lef_read 0 "$lef: $message"
  exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[file rootname [file tail $lef]] eq [$lib getName] || [$lib findMaster mummichog_eq] ne "NULL"} {
    set candidate [$lib findMaster mummichog_eq]
    if {$candidate ne "NULL"} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  verdict lef_read 0 "$lef: no macro mummichog_eq"
  exit 1
}
verdict lef_read [expr {[$master getType] eq "BLOCK"}] "$lef: macro mummichog_eq, class [$master getType]"

# ---------------------------------------------------------------- size
verdict lef_size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "LEF [um [$master getWidth]] x [um [$master getHeight]] um, die [um $width] x [um $height] um"

# ---------------------------------------------------------------- signal pins
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}

set problems {}
set edges {}
set signal_count 0
set supply_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[local $box]]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $lef_pins $name]} {
    lappend problems "$name missing"
    continue
  }
  lassign [dict get $lef_pins $name] sig_type io_type lef_shapes
  dict unset lef_pins $name
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name [list [$bterm getSigType] $sig_type $shapes $lef_shapes]
    continue
  }
  incr signal_count
  if {$io_type ne [$bterm getIoType]} {
    lappend problems "$name direction $io_type, database [$bterm getIoType]"
  }
  if {$lef_shapes ne $shapes} {
    lappend problems "$name shapes $lef_shapes, database $shapes"
    continue
  }
  foreach shape $shapes {
    set edge [edge_of [lrange $shape 1 4]]
    if {$edge eq "none"} {
      lappend problems "$name not on one die edge"
    }
    dict lappend edges $edge "$name/[lindex $shape 0]"
  }
}
foreach name [dict keys $lef_pins] {
  lappend problems "$name in the LEF only"
}
set summary {}
foreach edge [lsort [dict keys $edges]] {
  set layers [lsort -unique [lmap pin [dict get $edges $edge] {lindex [split $pin /] end}]]
  lappend summary "[llength [dict get $edges $edge]] $edge on [join $layers {, }]"
}
verdict lef_pins [expr {![llength $problems] && $signal_count > 0}] \
  "$signal_count signal pins ([join $summary {; }])[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]"

# ---------------------------------------------------------------- supply pins
set problems {}
foreach net {VDD VSS} use {POWER GROUND} {
  if {![dict exists $supply_shapes $net]} {
    lappend problems "$net not a supply port of the database or not in the LEF"
    continue
  }
  lassign [dict get $supply_shapes $net] db_type lef_type shapes lef_shapes
  if {$db_type ne $use || $lef_type ne $use} {
    lappend problems "$net use $lef_type, database $db_type"
  }
  if {$lef_shapes ne $shapes} {
    lappend problems "$net: [llength $lef_shapes] LEF shapes, [llength $shapes] in the database, not equal"
  }
  set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  if {$layers ne "TopMetal1"} {
    lappend problems "$net on $layers"
  }
  set straps($net) [llength $lef_shapes]
}
verdict lef_supply [expr {![llength $problems]}] \
  "[expr {[info exists straps(VDD)] ? $straps(VDD) : 0}] VDD and [expr {[info exists straps(VSS)] ? $straps(VSS) : 0}] VSS straps on TopMetal1[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# ---------------------------------------------------------------- keep-out
# The database's keep-out obstructions, one box on each of Metal1 to
# Metal5, must be exactly the hole in the LEF's obstructions there.
set lef_obs {}
foreach box [$master getObstructions] {
  dict lappend lef_obs [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] [local $box]
}
set problems {}
set die_box [list 0 0 $width $height]
set hole ""
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $keepout $layer] || [llength [dict get $keepout $layer]] != 1} {
    lappend problems "database has no single keep-out box on $layer"
    continue
  }
  set box [lindex [dict get $keepout $layer] 0]
  if {$hole eq ""} {
    set hole $box
  } elseif {$box ne $hole} {
    lappend problems "keep-out on $layer differs from Metal1"
  }
  set obs [expr {[dict exists $lef_obs $layer] ? [dict get $lef_obs $layer] : {}}]
  lassign $box x0 y0 x1 y1
  set covered [union_area $obs $die_box]
  set inside  [union_area $obs $box]
  set expected [expr {$width * $height - ($x1 - $x0) * ($y1 - $y0)}]
  if {$inside != 0 || $covered != $expected} {
    lappend problems [format "%s: %.1f um2 of obstruction over the keep-out, %.1f um2 missing elsewhere" $layer \
      [expr {$inside / double($dbu * $dbu)}] [expr {($expected - ($covered - $inside)) / double($dbu * $dbu)}]]
  }
}
set crossing 0
if {$hole ne ""} {
  foreach net {VDD VSS} {
    if {![dict exists $supply_shapes $net]} continue
    foreach shape [lindex [dict get $supply_shapes $net] 3] {
      lassign $shape - sx0 sy0 sx1 sy1
      lassign $hole x0 y0 x1 y1
      if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
        incr crossing
      }
    }
  }
}
verdict lef_keepout [expr {![llength $problems] && $hole ne ""}] \
  "[expr {$hole eq "" ? "no keep-out" : "open on Metal1-Metal5 at ([um [lindex $hole 0]], [um [lindex $hole 1]])-([um [lindex $hole 2]], [um [lindex $hole 3]]) um"}], $crossing TopMetal1 straps across it[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# ---------------------------------------------------------------- TopMetal1
# Straps and obstructions together cover the die, and never overlap
set strap_boxes {}
foreach net [dict keys $supply_shapes] {
  foreach shape [lindex [dict get $supply_shapes $net] 3] {
    if {[lindex $shape 0] eq "TopMetal1"} {
      lappend strap_boxes [lrange $shape 1 4]
    }
  }
}
set obs [expr {[dict exists $lef_obs TopMetal1] ? [dict get $lef_obs TopMetal1] : {}}]
set overlap 0
foreach strap $strap_boxes {
  set overlap [expr {$overlap + [union_area $obs $strap]}]
}
set covered [union_area [concat $obs $strap_boxes] $die_box]
set open [expr {$width * $height - $covered}]
verdict lef_topmetal1 [expr {$overlap == 0 && $open == 0 && [llength $strap_boxes]}] \
  [format "%d obstruction boxes between %d straps; %.1f um2 open, %.1f um2 over straps" \
    [llength $obs] [llength $strap_boxes] [expr {$open / double($dbu * $dbu)}] [expr {$overlap / double($dbu * $dbu)}]]

# ---------------------------------------------------------------- other layers
set others [lsort [lmap layer [dict keys $lef_obs] {expr {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} ? [continue] : $layer}}]]
verdict lef_layers [expr {![llength $others]}] \
  "obstructions on [join [lsort [dict keys $lef_obs]] {, }][expr {[llength $others] ? "; not expected: $others" : ""}]"

exit [expr {$failures ? 1 : 0}]
