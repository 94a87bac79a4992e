# ======================================================================
# floorplan.tcl  SRAM placement and monitor keep-out
# ======================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_height  3.78
set site_width  0.48

set pair_band    102.06
set channel      40.32
set min_band     60.0

# ---------------------------------------------------------------- macros by query
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
foreach name {u_buf.u_bank_a0.u_macro u_buf.u_bank_a1.u_macro u_buf.u_bank_a2.u_macro
              u_buf.u_bank_b0.u_macro u_buf.u_bank_b1.u_macro u_buf.u_bank_b2.u_macro
              u_cstore.u_sram.u_macro} {
  if {![dict exists $macros $name]} {
    utl::error FLW 910 "macro $name not found"
  }
}
if {[dict size $macros] != 7} {
  utl::error FLW 911 "expected 7 macros, found [dict size $macros]: [dict keys $macros]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 912 [format "%-26s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

lassign [macro_size [dict get $macros u_buf.u_bank_a0.u_macro]] bank_width bank_height
lassign [macro_size [dict get $macros u_cstore.u_sram.u_macro]] store_width store_height
set west_x [expr {$core_left + $channel}]
set east_x [expr {$core_left + floor(($core_right - $channel - $bank_width - $core_left) / $site_width) * $site_width}]

# ---------------------------------------------------------------- bank pairs
# Every SRAM has its pins on its south edge in N; FS turns them north.
# Macro k of bank A and macro k of bank B take the same write-data slice,
# so each pair faces one band: A above in N, B below in FS. The write bus
# then joins pins that stand opposite each other, and the bank select
# after the read capture sends one slice out of the band.
#
# Each pair stands a routing channel in from the side core edge. Flush
# with the edge, a band had one open end, and nets from the band to logic
# behind a macro were routed over it (r09: 7,602 overflows on gcells of
# no capacity, at iteration 5).
set upper_y   [expr {$core_top - $bank_height}]
set lower_y   [expr {$upper_y - $pair_band - $bank_height}]
set south_a_y [expr {$core_bottom + $bank_height + $pair_band}]

# Slice 2 holds the sample, so its pair is the one nearer the backward array
put_macro [dict get $macros u_buf.u_bank_a0.u_macro] $west_x $upper_y   N
put_macro [dict get $macros u_buf.u_bank_b0.u_macro] $west_x $lower_y   FS
put_macro [dict get $macros u_buf.u_bank_a2.u_macro] $east_x $upper_y   N
put_macro [dict get $macros u_buf.u_bank_b2.u_macro] $east_x $lower_y   FS
put_macro [dict get $macros u_buf.u_bank_a1.u_macro] $east_x $south_a_y N
put_macro [dict get $macros u_buf.u_bank_b1.u_macro] $east_x $core_bottom FS

# ---------------------------------------------------------------- centroid store
# South-west corner, pins north into the band under the keep-out
put_macro [dict get $macros u_cstore.u_sram.u_macro] $core_left $core_bottom FS

# ---------------------------------------------------------------- routing channels
# Kept free of cells beside each pair, from its lower to its upper edge
proc block_placement {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  utl::info FLW 918 [format "Placement blockage (%.2f, %.2f)-(%.2f, %.2f)" $x0 $y0 $x1 $y1]
}
block_placement $core_left $lower_y $west_x $core_top
block_placement [expr {$east_x + $bank_width}] $lower_y $core_right $core_top
block_placement [expr {$east_x + $bank_width}] $core_bottom $core_right [expr {$south_a_y + $bank_height}]

# ---------------------------------------------------------------- keep-out
# A square of 7% of the core, centred 30% in from the west core edge and
# 35% up from the south core edge; its edges are moved out to the next
# site and row boundary.
set keepout_side [expr {sqrt(0.07 * $core_width * $core_height)}]
set keepout_x    [expr {$core_left + 0.30 * $core_width}]
set keepout_y    [expr {$core_bottom + 0.35 * $core_height}]
set keepout_left   [expr {$core_left + floor(($keepout_x - $keepout_side / 2 - $core_left) / $site_width) * $site_width}]
set keepout_right  [expr {$core_left + ceil(($keepout_x + $keepout_side / 2 - $core_left) / $site_width) * $site_width}]
set keepout_bottom [expr {$core_bottom + floor(($keepout_y - $keepout_side / 2 - $core_bottom) / $row_height) * $row_height}]
set keepout_top    [expr {$core_bottom + ceil(($keepout_y + $keepout_side / 2 - $core_bottom) / $row_height) * $row_height}]

set keepout_box [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
                      [expr {round($keepout_right * $dbu)}] [expr {round($keepout_top * $dbu)}]]
# The placement blockage reaches one row further north and south: the
# rails on the keep-out's edges are cut with it, so cells there would
# lose a supply.
lassign $keepout_box x0 y0 x1 y1
set row_dbu [expr {round($row_height * $dbu)}]
set blockage [odb::dbBlockage_create $block $x0 [expr {$y0 - $row_dbu}] $x1 [expr {$y1 + $row_dbu}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}
utl::info FLW 913 [format "Keep-out %.2f x %.2f um at (%.2f, %.2f)-(%.2f, %.2f)" \
  [expr {$keepout_right - $keepout_left}] [expr {$keepout_top - $keepout_bottom}] \
  $keepout_left $keepout_bottom $keepout_right $keepout_top]

# ---------------------------------------------------------------- checks
# Bands in front of pin edges and clear of the keep-out
set band_under_keepout [expr {$keepout_bottom - ($core_bottom + $store_height)}]
set band_forward       [expr {$lower_y - $keepout_top}]
set band_east_middle   [expr {$lower_y - ($south_a_y + $bank_height)}]
set middle_column      [expr {$east_x - ($west_x + $bank_width)}]
foreach {label band} [list "under the keep-out" $band_under_keepout \
                           "between the keep-out and u_bank_b0" $band_forward \
                           "between the east pairs" $band_east_middle \
                           "inside each pair" $pair_band] {
  utl::info FLW 914 [format "Band %s: %.1f um" $label $band]
  if {$band < $min_band} {
    utl::error FLW 915 [format "band %s is %.1f um, under %.0f um" $label $band $min_band]
  }
}
utl::info FLW 914 [format "Middle column: %.1f um" $middle_column]
if {$middle_column < 16 * 40.0} {
  utl::error FLW 916 "middle column is narrower than the backward slice array"
}
