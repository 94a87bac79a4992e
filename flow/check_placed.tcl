# ======================================================================
# check_placed.tcl  Placed design against the floorplan and scan targets
# ======================================================================

# Inputs; the bad-input cases point them elsewhere
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
set odb_file    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set sites_file  [expr {[info exists ::env(CHECK_SITES)] ? $::env(CHECK_SITES) : "$results/slice_sites.tsv"}]

set utilization_target 52.0
set utilization_band   2.0
set keepout_fraction   0.07
set min_band           60.0
set chain_count        8

set ::failures 0
proc verdict {item passed detail} {
  if {$passed} {
    puts [format "PASS  %-16s %s" $item $detail]
  } else {
    puts [format "FAIL  %-16s %s" $item $detail]
    incr ::failures
  }
}

# Runs one item; an error inside it is a failure of that item.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $item 0 "could not be evaluated: $message"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {![file exists $odb_file]} {
  verdict database 0 "$odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]]  die_left die_bottom die_right die_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area   [expr {$core_width * $core_height}]
puts [format "Database %s, core %.2f x %.2f um, die %.2f x %.2f um" $odb_file \
  $core_width $core_height [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]

# ---------------------------------------------------------------- outline
# The core is fixed at RTL freeze (CORE_WIDTH, CORE_HEIGHT in the flow).
check outline {
  set settings [read [open $config_file]]
  set problems {}
  foreach {variable value} [list CORE_WIDTH $core_width CORE_HEIGHT $core_height] {
    if {![regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> fixed]} {
      lappend problems "$variable not set in $config_file"
    } elseif {abs($fixed - $value) > 0.005} {
      lappend problems [format "%s is %.2f um, fixed at %.2f um" $variable $value $fixed]
    }
  }
  verdict outline [expr {![llength $problems]}] \
    [format "core %.2f x %.2f um%s" $core_width $core_height [expr {[llength $problems] ? "; $problems" : ", as fixed"}]]
}

# ---------------------------------------------------------------- utilization
# Judged on the routed estimate: repair, the clock tree, hold buffers and
# the route step's ECO grew r10's placed cells (774,466 um2) by 1.12 to
# r12f's routed 868,290 um2.
set routed_growth 1.12
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]] && ![$master isEndCap]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set routed [expr {100.0 * ($cell_area * $routed_growth + $macro_area) / $core_area}]
  verdict utilization [expr {abs($routed - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% routed estimate, %.1f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f +/- %.0f routed)" \
      $routed $placed $cell_area $macro_area $core_area $utilization_target $utilization_band]
}

# ---------------------------------------------------------------- keep-out
set keepout_side [expr {sqrt($keepout_fraction * $core_area)}]
set keepout_x    [expr {$core_left + 0.30 * $core_width}]
set keepout_y    [expr {$core_bottom + 0.35 * $core_height}]
set keepout [list [expr {$keepout_x - $keepout_side / 2}] [expr {$keepout_y - $keepout_side / 2}] \
                  [expr {$keepout_x + $keepout_side / 2}] [expr {$keepout_y + $keepout_side / 2}]]

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 0.001 && $oy0 <= $iy0 + 0.001 && $ox1 >= $ix1 - 0.001 && $oy1 >= $iy1 - 0.001}]
}

check keepout_block {
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
      set covered 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [box_um $box] $keepout]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  verdict keepout_block [expr {$covered && ![llength $missing]}] \
    [format "square %.1f um at (%.1f, %.1f); placement blockage %s; obstructions missing on: %s" \
      $keepout_side $keepout_x $keepout_y [expr {$covered ? "present" : "missing"}] \
      [expr {[llength $missing] ? $missing : "none"}]]
}

check keepout_empty {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $keepout]} {
      lappend intruders "row [$row getName]"
    }
  }
  set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $low_layers && [overlap [box_um $box] $keepout]} {
            incr shapes
            break
          }
        }
      }
    }
    # A routed signal wire counts when its bounding box meets the
    # keep-out, which can only over-report.
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set box [$wire getBBox]
      if {$box ne "NULL" && [overlap [box_um $box] $keepout]} {
        incr shapes
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $low_layers && [overlap [box_um $box] $keepout]} {
          incr shapes
        }
      }
    }
  }
  verdict keepout_empty [expr {![llength $intruders] && $shapes == 0}] \
    "[llength $intruders] cells or rows, $shapes Metal1-Metal5 shapes inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
}

# ---------------------------------------------------------------- pins
check pin_sides {
  set wrong {}
  set counts {west 0 east 0 north 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match s_axis_* $name]} {
      set side west
    } elseif {[string match m_axis_* $name]} {
      set side east
    } else {
      set side north
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set on_side [dict get {west 0 east 0 north 0} $side]
      switch $side {
        west  { set on_side [expr {abs($x0 - $die_left) < 0.01}] }
        east  { set on_side [expr {abs($x1 - $die_right) < 0.01}] }
        north { set on_side [expr {abs($y1 - $die_top) < 0.01}] }
      }
      if {!$on_side} {
        lappend wrong "$name not on the $side edge"
      }
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong "$name on $layer"
      }
    }
    dict incr counts $side
  }
  verdict pin_sides [expr {![llength $wrong]}] \
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north][expr {[llength $wrong] ? "; [lrange $wrong 0 4]" : ""}]"
}

# ---------------------------------------------------------------- macros
# Orientation and place of each SRAM; FS (odb MX) turns the pin edge north.
set macro_plan {
  u_buf.u_bank_a0.u_macro   R0 {north}
  u_buf.u_bank_b0.u_macro   MX {}
  u_buf.u_bank_a2.u_macro   R0 {north}
  u_buf.u_bank_b2.u_macro   MX {}
  u_buf.u_bank_a1.u_macro   R0 {}
  u_buf.u_bank_b1.u_macro   MX {south}
  u_cstore.u_sram.u_macro   MX {west south}
}

check macros {
  set problems {}
  set boxes {}
  foreach {name orient flush} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    set box [box_um [$inst getBBox]]
    dict set boxes $name $box
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is [$inst getOrient], planned $orient"
    }
    if {![$inst isFixed]} {
      lappend problems "$name not fixed"
    }
    if {$x0 < $core_left - 0.001 || $y0 < $core_bottom - 0.001
        || $x1 > $core_right + 0.001 || $y1 > $core_top + 0.001} {
      lappend problems "$name outside the core"
    }
    foreach edge $flush {
      set gap [dict get [list west [expr {$x0 - $core_left}] east [expr {$core_right - $x1}] \
                              south [expr {$y0 - $core_bottom}] north [expr {$core_top - $y1}]] $edge]
      if {abs($gap) > 0.001} {
        lappend problems [format "%s %.2f um off the %s core edge" $name $gap $edge]
      }
    }
  }
  set names [dict keys $boxes]
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      if {[overlap [dict get $boxes [lindex $names $i]] [dict get $boxes [lindex $names $j]]]} {
        lappend problems "[lindex $names $i] overlaps [lindex $names $j]"
      }
    }
  }

  # The band in front of each pin edge: inside the core and clear of
  # other macros and of the keep-out, at least min_band deep.
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {[[$block findInst $name] getOrient] eq "MX"} {
      set band [list $x0 $y1 $x1 [expr {$y1 + $min_band}]]
    } else {
      set band [list $x0 [expr {$y0 - $min_band}] $x1 $y0]
    }
    if {![covers [list $core_left $core_bottom $core_right $core_top] $band]} {
      lappend problems "$name pin band leaves the core"
    }
    if {[overlap $band $keepout]} {
      lappend problems "$name pin band meets the keep-out"
    }
    dict for {other other_box} $boxes {
      if {$other ne $name && [overlap $band $other_box]} {
        lappend problems "$name pin band meets $other"
      }
    }
  }
  verdict macros [expr {![llength $problems]}] \
    "[dict size $boxes] SRAMs[expr {[llength $problems] ? "; [lrange $problems 0 5]" : ", orientation, place, overlap and pin bands as planned"}]"
}

check legal {
  set result [catch {check_placement -verbose} message]
  verdict legal [expr {$result == 0}] [expr {$result ? $message : "check_placement clean"}]
}

# ---------------------------------------------------------------- supply
check supply {
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set top_metal2 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  }
  set grid_ok 1
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      set grid_ok 0
      lappend floating "check_power_grid $net: $message"
    }
  }
  verdict supply [expr {$grid_ok && ![llength $floating] && $top_metal2 == 0}] \
    "[llength $floating] unconnected supply pins, $top_metal2 TopMetal2 shapes, check_power_grid [expr {$grid_ok ? "clean" : "failed"}][expr {[llength $floating] ? "; [lrange $floating 0 3]" : ""}]"
}

# ---------------------------------------------------------------- scan chains
proc scan_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The scan inputs and scan outputs reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[scan_register $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

check scan_chains {
  set problems {}
  set lengths {}
  set chained {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] not connected"
      lappend lengths 0
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {!$ended} {
      lassign [scan_loads $net] registers ports
      if {[llength $registers] == 1 && ![llength $ports]} {
        set register [lindex $registers 0]
        if {[dict exists $chained [$register getName]]} {
          lappend problems "chain $chain loops at [$register getName]"
          break
        }
        dict set chained [$register getName] $chain
        incr length
        set net [[$register findITerm Q] getNet]
        if {$net eq "NULL"} {
          lappend problems "chain $chain breaks at [$register getName]"
          break
        }
      } elseif {![llength $registers] && $ports eq [list "scan_out\[$chain\]"]} {
        set ended 1
      } else {
        lappend problems "chain $chain forks or ends wrongly after $length registers ([llength $registers] scan inputs, ports: $ports)"
        break
      }
    }
    lappend lengths $length
  }

  set scan_total 0
  set unchained {}
  set synchronizer {}
  foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      if {[string match u_reset_sync.stage* [$inst getName]]} {
        lappend synchronizer [$inst getName]
      }
      if {[scan_register $inst] || [dict exists $chained [$inst getName]]} {
        lappend problems "reset register [$inst getName] is scanned"
      }
    }
    if {[scan_register $inst]} {
      incr scan_total
      if {![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
      }
    }
  }
  if {[llength $synchronizer] != 2} {
    lappend problems "found [llength $synchronizer] synchronizer stages, expected 2"
  }
  if {[llength $unchained]} {
    lappend problems "[llength $unchained] scan registers in no chain: [lrange $unchained 0 2]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend problems "lengths differ by $spread"
  }
  verdict scan_chains [expr {![llength $problems]}] \
    "lengths $lengths, $scan_total scan registers[expr {[llength $problems] ? "; [lrange $problems 0 4]" : ""}]"
}

# ---------------------------------------------------------------- routing layers
check routing_layers {
  set problems {}
  set settings [read [open $config_file]]
  foreach {variable expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> value]} {
      lappend problems "$variable not set in $config_file"
    } elseif {$value ne $expected} {
      lappend problems "$variable is $value, must be $expected"
    }
  }
  set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  if {$low ne "Metal2" || $high ne "Metal5"} {
    lappend problems "database routes signals on $low-$high"
  }
  verdict routing_layers [expr {![llength $problems]}] \
    "database $low-$high[expr {[llength $problems] ? "; $problems" : ", settings Metal2-Metal5"}]"
}

# ---------------------------------------------------------------- slice registers
check slices {
  set handle [open $sites_file]
  gets $handle header
  set count 0
  set problems {}
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name array state field bit x y orient
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    lassign [$inst getLocation] actual_x actual_y
    if {abs([um $actual_x] - $x) > 0.001 || abs([um $actual_y] - $y) > 0.001 || [$inst getOrient] ne $orient} {
      lappend problems [format "%s at (%.2f, %.2f) %s, assigned (%.2f, %.2f) %s" $name \
        [um $actual_x] [um $actual_y] [$inst getOrient] $x $y $orient]
    }
  }
  close $handle
  verdict slices [expr {$count > 0 && ![llength $problems]}] \
    "$count registers on their assigned sites[expr {[llength $problems] ? ", [llength $problems] off: [lrange $problems 0 2]" : ""}]"
}

puts [expr {$::failures ? "CHECK FAILED: $::failures items" : "CHECK PASSED"}]
exit [expr {$::failures ? 1 : 0}]
