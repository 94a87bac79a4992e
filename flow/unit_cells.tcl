# ======================================================================
# unit_cells.tcl  Cells per unit in a flat database
# ======================================================================

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
set odb_file [expr {[info exists ::env(UNIT_ODB)] ? $::env(UNIT_ODB) : "$results/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# The memory test collars sit inside the SRAM wrappers of u_buf and
# u_cstore, and are counted apart, with the logic that drives a macro's
# test inputs
proc unit_of {name} {
  if {[regexp {^u_(buf[.]u_bank_[ab][0-2]|cstore[.]u_sram)[.]} $name] && ![regexp {[.]u_macro$} $name]} {
    return collars
  }
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} {
    return $unit
  }
  return top
}

# ---------------------------------------------------------------- seeds
set unit  [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|s?lgcp)} [$master getName]]} {
    dict set unit [$inst getName] [unit_of [$inst getName]]
    lappend queue $inst
  }
}

# ---------------------------------------------------------------- backward sweep
# Flat synthesis keeps unit names only on registers, clock gates and
# macros. A logic cell is counted with the unit of the nearest of them
# that it drives; cells that reach only ports count as top.
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst  [lindex $queue $index]
  set owner [dict get $unit [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set label $owner
    if {[[$inst getMaster] isBlock] && [string match A_BIST_* [[$iterm getMTerm] getName]]} {
      set label collars
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {![dict exists $unit [$source getName]]} {
        dict set unit [$source getName] $label
        lappend queue $source
      }
    }
  }
}

# ---------------------------------------------------------------- totals
set cells {}
set areas {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set name  [$inst getName]
  set label [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
  dict incr cells $label
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $areas $label]} {
    set area [expr {$area + [dict get $areas $label]}]
  }
  dict set areas $label $area
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    dict incr flops $label
  }
}

puts [format "%-12s %8s %8s %12s" unit cells flops "area (um2)"]
set total_cells 0
set total_area 0.0
foreach label [lsort [dict keys $cells]] {
  set flop_count [expr {[dict exists $flops $label] ? [dict get $flops $label] : 0}]
  puts [format "%-12s %8d %8d %12.0f" $label [dict get $cells $label] $flop_count [dict get $areas $label]]
  incr total_cells [dict get $cells $label]
  set total_area [expr {$total_area + [dict get $areas $label]}]
}
puts [format "%-12s %8d %8s %12.0f" total $total_cells "" $total_area]
