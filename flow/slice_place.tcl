# ======================================================================
# slice_place.tcl  Bit-slice placement of the trellis registers
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set column_pitch 40.0
set row_height   3.78
set site_width   0.48
set west_margin  20.0

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------- registers by name
# Register instances are named after their RTL vector bit, for example
# u_acs_fwd.metric_q\[37\]$_DFF_PN0_ (the database keeps the escapes).
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_acs_fwd|u_acs_bwd|u_bmu_fwd|u_bmu_bwd)\.(metric_q|bm_q)\\?\[(\d+)\\?\]} \
         [$inst getName] -> unit field index]} {
    dict set registers $unit $index $inst
  }
}
foreach unit {u_acs_fwd u_acs_bwd u_bmu_fwd u_bmu_bwd} {
  if {![dict exists $registers $unit]} {
    utl::error FLW 930 "no slice registers found in $unit"
  }
}
set metric_width [expr {[dict size [dict get $registers u_acs_fwd]] / 16}]
set branch_width [expr {[dict size [dict get $registers u_bmu_fwd]] / 64}]
if {$metric_width != $branch_width + 3
    || [dict size [dict get $registers u_acs_fwd]] != 16 * $metric_width
    || [dict size [dict get $registers u_acs_bwd]] != 16 * $metric_width
    || [dict size [dict get $registers u_bmu_fwd]] != 64 * $branch_width
    || [dict size [dict get $registers u_bmu_bwd]] != 64 * $branch_width} {
  utl::error FLW 931 "slice register counts do not match SM_W = BM_W + 3"
}
utl::info FLW 932 "Slices: SM_W $metric_width, BM_W $branch_width"

# ---------------------------------------------------------------- floorplan by query
set macro_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_box [$inst getName] [$inst getBBox]
  }
}
# The keep-out is the only area with obstructions
set keepout [[lindex [$block getObstructions] 0] getBBox]
set keepout_top [expr {[$keepout yMax] / double($dbu)}]
set pair_bottom   [expr {[[dict get $macro_box u_buf.u_bank_b0.u_macro] yMin] / double($dbu)}]
set west_column   [expr {[[dict get $macro_box u_buf.u_bank_a0.u_macro] xMax] / double($dbu)}]
set east_column   [expr {[[dict get $macro_box u_buf.u_bank_a2.u_macro] xMin] / double($dbu)}]

set rows_per_column [expr {$metric_width + 4 * $branch_width}]
set column_height   [expr {$rows_per_column * $row_height}]
set array_width     [expr {15 * $column_pitch}]

# Forward array: west end of the forward cluster, between the keep-out
# and the west bank pair. Backward array: middle column, at the same
# height. Higher up, it stood in front of the mouths of both northern
# pair bands (r10).
set forward_x  [expr {$core_left + $west_margin}]
set forward_y  [expr {($keepout_top + $pair_bottom - $column_height) / 2}]
set backward_x [expr {($west_column + $east_column - $array_width) / 2}]
set backward_y $forward_y

# ---------------------------------------------------------------- rows
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return NULL
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# ---------------------------------------------------------------- placement
# One column per state in state order: the metric bits, then the four
# branch metrics of the state, each in bit order, one register per row.
# The sites go to slice_sites.tsv for the placed-design check.
# Hooks are sourced inside a proc, so the file handle is global.
set ::slice_sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $::slice_sites "instance\tarray\tstate\tfield\tbit\tx_um\ty_um\torient"

proc place_register {inst x y array state field bit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set row [row_at $y_dbu]
  if {$row eq "NULL"} {
    utl::error FLW 933 [format "no row at y = %.2f for %s" $y [$inst getName]]
  }
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  if {$x_dbu < [$box xMin] || $x_dbu + $width > [$box xMax]} {
    utl::error FLW 934 [format "%s at x = %.2f is off its row" [$inst getName] $x]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x_dbu $y_dbu
  # Fixed, so that placement and repair build the logic around it
  $inst setPlacementStatus FIRM
  puts $::slice_sites [format "%s\t%s\t%d\t%s\t%d\t%.2f\t%.2f\t%s" [$inst getName] $array $state \
    $field $bit $x $y [$row getOrient]]
}

foreach {array acs bmu origin_x origin_y} [list \
    forward  u_acs_fwd u_bmu_fwd $forward_x  $forward_y \
    backward u_acs_bwd u_bmu_bwd $backward_x $backward_y] {
  set origin_x [snap $origin_x $site_width $core_left]
  set origin_y [snap $origin_y $row_height $core_bottom]
  for {set state 0} {$state < 16} {incr state} {
    set x [snap [expr {$origin_x + $state * $column_pitch}] $site_width $core_left]
    set row_index 0
    for {set bit 0} {$bit < $metric_width} {incr bit} {
      set inst [dict get $registers $acs [expr {$metric_width * $state + $bit}]]
      set y [expr {$origin_y + $row_index * $row_height}]
      place_register $inst $x $y $array $state metric $bit
      incr row_index
    }

    # Forward: state 4c+d takes branches 16a+4c+d. Backward: state 4a+c
    # gives branches 16a+4c+d. Either way a = 0..3 or d = 0..3 in order.
    for {set k 0} {$k < 4} {incr k} {
      if {$array eq "forward"} {
        set branch [expr {16 * $k + $state}]
      } else {
        set branch [expr {16 * ($state / 4) + 4 * ($state % 4) + $k}]
      }
      for {set bit 0} {$bit < $branch_width} {incr bit} {
        set inst [dict get $registers $bmu [expr {$branch_width * $branch + $bit}]]
        set y [expr {$origin_y + $row_index * $row_height}]
        place_register $inst $x $y $array $state branch$branch $bit
        incr row_index
      }
    }
  }
  utl::info FLW 935 [format "%s array at (%.2f, %.2f), %d columns of %d rows" \
    $array $origin_x $origin_y 16 $rows_per_column]
}
close $::slice_sites

# ---------------------------------------------------------------- power grid
# Run here, once the grid is complete: a floating supply stops the flow.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
