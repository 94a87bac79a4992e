# ======================================================================
# outline.tcl  Fixed die and core outline, utilization estimate
# ======================================================================

# Sets DIE_AREA and CORE_AREA before the stock floorplan step reads them.
# The core is fixed (CORE_WIDTH, CORE_HEIGHT); the synthesized area only
# gives the utilization estimate in the report.
set block      [ord::get_db_block]
set site_width 0.48
set row_height 3.78
set margin_x   [expr {21 * $site_width}]
set margin_y   [expr {3 * $row_height}]

# ---------------------------------------------------------------- measured area
set macro_area  0.0
set logic_area  0.0
set buffer_area 0.0
set scan_delta  0.0
set flop_count  0
set scan_twin   {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                 sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
set db [ord::get_db]

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
  if {[dict exists $scan_twin $name] && ![string match u_reset_sync.* [$inst getName]]} {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set scan_delta [expr {$scan_delta + [master_area $twin] - $area}]
    incr flop_count
  }
}

# ---------------------------------------------------------------- derivation
# ABC's buffers are removed at the floorplan, so they are left out.
# Scan replacement adds its exact area; placement repair, the clock tree
# and hold repair add PLACEMENT_GROWTH, as measured.
set target_util [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set growth      $::env(PLACEMENT_GROWTH)
set placed_area [expr {($logic_area + $scan_delta) * $growth}]
set core_target [expr {($placed_area + $macro_area) / $target_util}]

if {![info exists ::env(CORE_WIDTH)] || ![info exists ::env(CORE_HEIGHT)]} {
  utl::error FLW 990 "CORE_WIDTH and CORE_HEIGHT must give the fixed core outline"
}
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set estimate    [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ---------------------------------------------------------------- report
set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach {label value} [list \
    "logic cells, no ABC buffers (um2)" [format %.0f $logic_area] \
    "ABC buffers, removed (um2)"        [format %.0f $buffer_area] \
    "scan flops"                         $flop_count \
    "scan replacement (um2)"            [format %.0f $scan_delta] \
    "placement growth"                   $growth \
    "placed cells, estimate (um2)"      [format %.0f $placed_area] \
    "macros (um2)"                      [format %.0f $macro_area] \
    "utilization target"                 $target_util \
    "core area at the target (um2)"     [format %.0f $core_target] \
    "core area, fixed (um2)"            [format %.0f [expr {$core_width * $core_height}]] \
    "utilization, estimate (%)"         [format %.1f $estimate] \
    "core (um)"                         [format "%.2f x %.2f" $core_width $core_height] \
    "aspect"                            [format %.3f [expr {$core_width / $core_height}]] \
    "die (um)"                          [format "%.2f x %.2f" $die_width $die_height] \
    "DIE_AREA"                           $::env(DIE_AREA) \
    "CORE_AREA"                          $::env(CORE_AREA)] {
  puts $report [format "%-36s %s" $label $value]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/outline.rpt]
