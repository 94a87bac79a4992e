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

set north_band   120.0
set min_band     60.0

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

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
set core_mid [snap [expr {$core_bottom + $core_height / 2}] $row_height $core_bottom]
set east_x   [expr {$core_right - $bank_width}]

# ---------------------------------------------------------------- west column
# Every SRAM has its pins on its south edge in N; FS turns them north.
# u_bank_b0 in the south-west corner faces the band under the keep-out.
# u_bank_a0 over the centroid store, back to back, under the north band.
put_macro [dict get $macros u_buf.u_bank_b0.u_macro] $core_left $core_bottom FS

set bank_a0_y [snap [expr {$core_top - $north_band - $bank_height}] $row_height $core_bottom]
set store_y   [expr {$bank_a0_y - $store_height}]
put_macro [dict get $macros u_buf.u_bank_a0.u_macro] $core_left $bank_a0_y FS
put_macro [dict get $macros u_cstore.u_sram.u_macro] $core_left $store_y   N

# ---------------------------------------------------------------- east column
put_macro [dict get $macros u_buf.u_bank_b1.u_macro] $east_x $core_bottom FS
put_macro [dict get $macros u_buf.u_bank_a1.u_macro] $east_x [expr {$core_top - $bank_height}] N
put_macro [dict get $macros u_buf.u_bank_b2.u_macro] $east_x [expr {$core_mid - $bank_height}] N
put_macro [dict get $macros u_buf.u_bank_a2.u_macro] $east_x $core_mid FS

# ---------------------------------------------------------------- north band over the west column
# The band above u_bank_a0 ends at the west core edge, and the stack of
# u_bank_a0 and the centroid store below it blocks Metal2 to Metal4, so
# every net of a cell placed there must leave through the band's east
# end. Filled with logic, the pocket overflowed global routing by a few
# thousand (124 nets forced across the macros). A soft blockage keeps
# the placer out of its western part and leaves it to the SRAM wires;
# repair buffers may still go there.
set pocket_open 200.0
set pocket_right [expr {$core_left + $bank_width - $pocket_open}]
set pocket_bottom [expr {$bank_a0_y + $bank_height}]
set pocket [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($pocket_bottom * $dbu)}] \
              [expr {round($pocket_right * $dbu)}] [expr {round($core_top * $dbu)}]]
$pocket setSoft
utl::info FLW 917 [format "Soft blockage over the north band (%.2f, %.2f)-(%.2f, %.2f)" \
  $core_left $pocket_bottom $pocket_right $core_top]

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
set band_under_keepout [expr {$keepout_bottom - ($core_bottom + $bank_height)}]
set band_east_south    [expr {$core_mid - $bank_height - ($core_bottom + $bank_height)}]
set band_east_north    [expr {$core_top - $bank_height - ($core_mid + $bank_height)}]
set band_store         [expr {$store_y - $keepout_top}]
foreach {label band} [list "under the keep-out" $band_under_keepout \
                           "east, south of u_bank_b2" $band_east_south \
                           "east, north of u_bank_a2" $band_east_north \
                           "above the keep-out, under the store" $band_store] {
  utl::info FLW 914 [format "Band %s: %.1f um" $label $band]
  if {$band < $min_band} {
    utl::error FLW 915 [format "band %s is %.1f um, under %.0f um" $label $band $min_band]
  }
}
if {$east_x - ($core_left + $bank_width) < 16 * 40.0} {
  utl::error FLW 916 "middle column is narrower than the backward slice array"
}
