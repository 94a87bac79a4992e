# ======================================================================
# rows.tcl  Rows cut at the SRAMs and the keep-out
# ======================================================================
# The kit has no tap or endcap cells, so cutting the rows is all there
# is to this step.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One row of clearance on the pin edges keeps the Metal2 pins reachable
cut_rows -halo_width_x 2.4 -halo_width_y 3.78

# ---------------------------------------------------------------- keep-out
# Rows that still cross a hard placement blockage are split around it.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
        || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    set left   [$row_box xMin]
    set right  [$row_box xMax]
    set y      [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$left + int(ceil(double([$box xMax] - $left) / $pitch)) * $pitch}]
    set east_sites [expr {($right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

set row_count 0
foreach row [$block getRows] {
  incr row_count
}
utl::info FLW 920 "$row_count rows after cutting"
