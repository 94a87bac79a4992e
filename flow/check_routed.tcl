# ======================================================================
# check_routed.tcl  Routed design against floorplan, slice and clock targets
# ======================================================================

# Inputs; the bad-input cases point them elsewhere
set results     [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
set odb_file    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/6_final.odb"}]
set spef_file   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results/6_final.spef"}]
set sites_file  [expr {[info exists ::env(CHECK_SITES)] ? $::env(CHECK_SITES) : "$results/slice_sites.tsv"}]
set kit_lib     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib    [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "build/flow/sram_lib"}]

set utilization_target 52.0
set utilization_band   2.0
set keepout_fraction   0.07
set row_height         3.78
set slice_rows         2
set slice_distance     5.0
set clock_spread       0.50

# CHECK_ROUTED_ITEMS limits the verdict to some items. The others are
# still evaluated and printed, since sram_clock needs the clock item's
# arrivals, but they do not count.
set ::judged   [expr {[info exists ::env(CHECK_ROUTED_ITEMS)] ? $::env(CHECK_ROUTED_ITEMS) : ""}]
set ::seen     {}
set ::unjudged {}

set ::failures 0
proc verdict {item passed detail} {
  set result [expr {$passed ? "PASS" : "FAIL"}]
  lappend ::seen $item
  if {[llength $::judged] && $item ni $::judged && $item ni {database items}} {
    puts [format "%s  %-16s %s (not judged)" $result $item $detail]
    lappend ::unjudged "$item $result"
    return
  }
  puts [format "%s  %-16s %s" $result $item $detail]
  if {!$passed} {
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

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

if {![file exists $odb_file]} {
  verdict database 0 "$odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area   [expr {$core_width * $core_height}]
puts [format "Database %s, core %.2f x %.2f um" $odb_file $core_width $core_height]

# ---------------------------------------------------------------- utilization
check utilization {
  set cell_area  0.0
  set macro_area 0.0
  set decap_area 0.0
  set cells      0
  set fillers    0
  set decaps     0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_decap* [$master getName]]} {
      set decap_area [expr {$decap_area + $area}]
      incr decaps
    } elseif {[regexp {^sg13g2_fill} [$master getName]] || [$master isEndCap] || [$master isFiller]} {
      incr fillers
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2; %d decap cells %.0f um2 and %d fill cells left out; target %.0f +/- %.0f)" \
      $utilization $cells $cell_area $macro_area $core_area $decaps $decap_area $fillers $utilization_target $utilization_band]
}

# ---------------------------------------------------------------- slice registers
# Every scripted register within 2 rows and 5 um of its assigned site
check slices {
  set handle [open $sites_file]
  gets $handle header
  set count 0
  set worst_dx 0.0
  set worst_dy 0.0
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
    set dx [expr {abs([um $actual_x] - $x)}]
    set dy [expr {abs([um $actual_y] - $y)}]
    set worst_dx [expr {max($worst_dx, $dx)}]
    set worst_dy [expr {max($worst_dy, $dy)}]
    if {$dx > $slice_distance + 0.001 || $dy > $slice_rows * $row_height + 0.001} {
      lappend problems [format "%s off by (%.2f, %.2f) um" $name $dx $dy]
    }
  }
  close $handle
  verdict slices [expr {$count > 0 && ![llength $problems]}] \
    [format "%d registers, worst offset %.2f um in x and %.2f um in y (limits %.1f um, %d rows)%s" \
      $count $worst_dx $worst_dy $slice_distance $slice_rows \
      [expr {[llength $problems] ? "; [llength $problems] off: [lrange $problems 0 2]" : ""}]]
}

# ---------------------------------------------------------------- shapes by layer
# Every routed and special shape is sorted once: by layer, and whether it
# lies in the keep-out.
set keepout_side [expr {sqrt($keepout_fraction * $core_area)}]
set keepout_x    [expr {$core_left + 0.30 * $core_width}]
set keepout_y    [expr {$core_bottom + 0.35 * $core_height}]
set keepout [list [expr {$keepout_x - $keepout_side / 2}] [expr {$keepout_y - $keepout_side / 2}] \
                  [expr {$keepout_x + $keepout_side / 2}] [expr {$keepout_y + $keepout_side / 2}]]
set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}

set keepout_shapes 0
set signal_length  [dict create]
set topmetal2      {}
set routed_nets    0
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
        if {[lindex $layers 0] eq "TopMetal2"} {
          lappend topmetal2 [box_um $box]
        }
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlap [box_um $box] $keepout]} {
          incr keepout_shapes
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set item [odb::dbWirePathShape_shape_get $path_shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layer [[$item getTechLayer] getName]
        set layers [list $layer]
        dict incr signal_length $layer [expr {round([um [$item getLength]])}]
        if {$layer eq "TopMetal2"} {
          lappend topmetal2 [list [um [$item xMin]] [um [$item yMin]] [um [$item xMax]] [um [$item yMax]]]
        }
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlap [list [um [$item xMin]] [um [$item yMin]] [um [$item xMax]] [um [$item yMax]]] $keepout]} {
          incr keepout_shapes
          break
        }
      }
    }
  }
}

# ---------------------------------------------------------------- keep-out
check keepout {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  verdict keepout [expr {![llength $intruders] && $keepout_shapes == 0}] \
    [format "square %.1f um at (%.1f, %.1f): %d cells, %d Metal1-Metal5 shapes inside%s" \
      $keepout_side $keepout_x $keepout_y [llength $intruders] $keepout_shapes \
      [expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]]
}

# ---------------------------------------------------------------- layer use
check layers {
  set used {}
  dict for {layer length} $signal_length {
    lappend used "$layer $length um"
  }
  set wrong [dict keys [dict filter $signal_length script {layer length} {
    expr {$layer ni {Metal2 Metal3 Metal4 Metal5} && $length > 0}
  }]]
  verdict layers [expr {$routed_nets > 0 && ![llength $wrong]}] \
    "$routed_nets routed nets; signal wire [expr {[llength $used] ? [join $used {, }] : {none}}][expr {[llength $wrong] ? "; outside Metal2-Metal5: $wrong" : ""}]"
}

# ---------------------------------------------------------------- TopMetal2 spacing
# TM2.bR: 5 um between lines where one is wider than 5 um and they run
# side by side for over 50 um.
check topmetal2 {
  set violations 0
  set count [llength $topmetal2]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $topmetal2 $i] ax0 ay0 ax1 ay1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $topmetal2 $j] bx0 by0 bx1 by1
      set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
      if {max($a_width, $b_width) <= 5.0} continue
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {($gap_x >= 0 && $gap_x < 5.0 && $run_y > 50.0) || ($gap_y >= 0 && $gap_y < 5.0 && $run_x > 50.0)} {
        incr violations
      }
    }
  }
  verdict topmetal2 [expr {$count == 0}] \
    "$count TopMetal2 shapes, $violations pairs closer than 5 um over 50 um (the block draws none)"
}

# ---------------------------------------------------------------- input diodes
# Every gate that an input port drives has an antenna diode on the port's
# net within 10 um of it.
check diodes {
  set gates 0
  set bare {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} {
      continue
    }
    set diodes {}
    set loads {}
    foreach term [[$port getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [box_um [[$term getInst] getBBox]]
      } else {
        lappend loads $term
      }
    }
    foreach term $loads {
      incr gates
      lassign [box_um [[$term getInst] getBBox]] x0 y0 x1 y1
      set near 0
      foreach box $diodes {
        if {[overlap $box [list [expr {$x0 - 10}] [expr {$y0 - 10}] [expr {$x1 + 10}] [expr {$y1 + 10}]]]} {
          set near 1
        }
      }
      if {!$near} {
        lappend bare [$port getName]:[[$term getInst] getName]
      }
    }
  }
  verdict diodes [expr {$gates > 0 && ![llength $bare]}] \
    [format "%d gates on input port nets, %d without a diode within 10 um%s" $gates [llength $bare] \
      [expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]]
}

# ---------------------------------------------------------------- clock skew and insertion
# Register clock pins at the slow corner, extracted. Every one must lie
# within 0.5 ns of the mean, the bar that sign-off applies to port
# registers in a block with macros. SRAM clocks are scheduled ahead of
# their registers (sram_clock.tcl) and are judged on that lead instead.
check clock {
  foreach lib [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  if {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
  }
  # arrivals exist only once timing is updated
  worst_slack -max
  set latencies {}
  set sram_pins {}
  set ::macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $::macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_pins $pin
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend latencies [list [expr {$latest * 1e9}] [get_full_name $pin]]
      dict set ::clock_arrival [get_full_name $pin] [expr {$latest * 1e9}]
    }
  }
  set latencies [lsort -real -index 0 $latencies]
  set sum 0.0
  foreach entry $latencies {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set average [expr {$sum / [llength $latencies]}]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set outside 0
  foreach entry $latencies {
    if {abs([lindex $entry 0] - $average) > $clock_spread} {
      incr outside
    }
  }
  verdict clock [expr {$outside == 0}] \
    [format "%d register clock pins, %s: insertion mean %.3f ns, %.3f (%s) to %.3f ns (%s), skew %.3f ns, %d beyond %.2f ns of the mean" \
      [llength $latencies] $parasitics $average $earliest $earliest_pin $latest $latest_pin \
      [expr {$latest - $earliest}] $outside $clock_spread]
}

# ---------------------------------------------------------------- SRAM clock lead
# Both clock pins of every SRAM, A_CLK and A_BIST_CLK (which clocks a
# test access), must share one net and arrive no later than the mean
# clock of the registers that launch into the SRAM and capture its read
# data, and no more than twice the flow's scheduled lead (0.80 ns)
# before it. Between the two pins only the wire from one to the other
# may differ.
set sram_lead_max  1.60
set sram_pin_skew  0.02
check sram_clock {
  set problems {}
  set leads {}
  set pins 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  foreach name [lsort $macros] {
    set inst [$block findInst $name]
    set nets {}
    foreach pin_name {A_CLK A_BIST_CLK} {
      set net [[$inst findITerm $pin_name] getNet]
      lappend nets [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
    if {[lindex $nets 0] ne [lindex $nets 1] || "none" in $nets} {
      lappend problems "$name A_CLK on [lindex $nets 0], A_BIST_CLK on [lindex $nets 1]"
    }

    set registers {}
    foreach other [concat [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -flat -startpoints_only -only_cells] \
                          [get_fanout -from [get_pins $name/A_DOUT*] -flat -endpoints_only -only_cells]] {
      set clock [get_pins -quiet [get_full_name $other]/CLK]
      if {$clock ne "" && [dict exists $::clock_arrival [get_full_name $clock]]} {
        lappend registers [dict get $::clock_arrival [get_full_name $clock]]
      }
    }
    if {![llength $registers]} {
      lappend problems "$name (no registers)"
      continue
    }
    set sum 0.0
    foreach value $registers {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $registers]}]

    set arrivals {}
    foreach pin_name {A_CLK A_BIST_CLK} {
      set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        lappend problems "$name/$pin_name has no clock arrival"
        continue
      }
      incr pins
      lappend arrivals $arrival
      set lead [expr {$mean - $arrival}]
      if {$lead < 0 || $lead > $sram_lead_max} {
        lappend problems [format "%s/%s lead %.3f ns" $name $pin_name $lead]
      }
    }
    if {[llength $arrivals] == 2} {
      lassign $arrivals main_arrival bist_arrival
      if {abs($bist_arrival - $main_arrival) > $sram_pin_skew} {
        lappend problems [format "%s A_BIST_CLK %.3f ns from A_CLK" $name [expr {$bist_arrival - $main_arrival}]]
      }
      lappend leads [format "%s %.3f/%.3f" [lindex [split $name .] 1] [expr {$mean - $main_arrival}] [expr {$mean - $bist_arrival}]]
    }
  }
  verdict sram_clock [expr {[llength $macros] == 7 && $pins == 14 && ![llength $problems]}] \
    [format "%d macros, %d clock pins (A_CLK/A_BIST_CLK), lead over their registers' mean (ns, window 0 to %.2f): %s%s" \
      [llength $macros] $pins $sram_lead_max [join $leads {, }] \
      [expr {[llength $problems] ? "; [llength $problems] wrong: [join [lrange $problems 0 3] {, }]" : ""}]]
}

# ---------------------------------------------------------------- verdict
set unknown {}
foreach item $::judged {
  if {$item ni $::seen} {
    lappend unknown $item
  }
}
if {[llength $unknown]} {
  verdict items 0 "CHECK_ROUTED_ITEMS names $unknown, which the check does not have"
}
if {[llength $::judged]} {
  puts "Verdict on $::judged only; not judged: [join $::unjudged {, }]"
}

puts [expr {$::failures ? "CHECK FAILED: $::failures items" : "CHECK PASSED"}]
exit [expr {$::failures ? 1 : 0}]
