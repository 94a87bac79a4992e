# ======================================================================
# clock_leaves.tcl  Far sinks of a clock net behind buffers of their own
# ======================================================================

# The tree builder clusters the sinks of a clock net only above 200 sinks.
# Below that (the 64-register word gates of the branch-metric units, the
# capture and stage gates) it hangs up to 8 sinks on each H-tree leaf,
# wherever they lie: in r10 leaf nets joined registers 540 um apart and
# routed up to 2.9 mm, and their clock pins saw up to 997 ps of slew at
# the typical corner, against 150 ps. This script walks every net that a
# clock-tree buffer or clock gate drives, groups its sinks by location
# (up to 8 within $::eq_leaf_diameter um) and puts each group that lies
# more than $::eq_leaf_reach um from the driver behind a new buffer at
# the group's centre. Detailed placement legalizes the new buffers.
#
# Used on the clock-tree database (cts_repair.tcl). On a routed database
# antenna diodes on a rebuilt net are removed first and their nets' wires
# are returned in ::eq_leaf_nets for rerouting.

if {![info exists ::eq_leaf_diameter]} { set ::eq_leaf_diameter 60.0 }
if {![info exists ::eq_leaf_reach]}    { set ::eq_leaf_reach 50.0 }
if {![info exists ::eq_leaf_span]}     { set ::eq_leaf_span 160.0 }
if {![info exists ::eq_leaf_buffer]}   { set ::eq_leaf_buffer sg13g2_buf_8 }
# repeaters on tree nets to far tree buffers: off unless set
if {![info exists ::eq_trunk_reach]}   { set ::eq_trunk_reach 0.0 }
# With uniform set, a net that gets leaf buffers or repeaters gets them on
# every load, so that all its sinks see the same number of stages
if {![info exists ::eq_leaf_uniform]}  { set ::eq_leaf_uniform 0 }

namespace eval ::eq_leaves {
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # centre of an instance in um
  proc centre {inst} {
    variable dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # the net's driving instance if it is part of the clock tree
  proc tree_driver {net} {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} { continue }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(clkbuf|delaybuf|clkleaf)} [$inst getName]] || [string match sg13g2_*lgcp* $master]} {
        return $inst
      }
    }
    return ""
  }

  # groups of up to 8 sinks, each within the diameter of its seed; seeds
  # are taken farthest from the driver first
  proc groups {driver_at sinks} {
    set left $sinks
    set result {}
    while {[llength $left]} {
      set far -1.0
      set seed {}
      foreach sink $left {
        set d [distance $driver_at [lindex $sink 1]]
        if {$d > $far} { set far $d; set seed $sink }
      }
      set near {}
      foreach sink $left {
        set d [distance [lindex $seed 1] [lindex $sink 1]]
        if {$d <= $::eq_leaf_diameter} { lappend near [list $d $sink] }
      }
      set group [lmap entry [lrange [lsort -real -index 0 $near] 0 7] { lindex $entry 1 }]
      lappend result $group
      set taken [lmap sink $group { lindex $sink 0 }]
      set left [lmap sink $left { if {[lindex $sink 0] in $taken} continue; set sink }]
    }
    return $result
  }
}

set ::eq_leaf_nets {}
set eq_block [ord::get_db_block]
set eq_added 0
set eq_rebuilt 0
set eq_diodes 0
set eq_master [[ord::get_db] findMaster $::eq_leaf_buffer]
set eq_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eq_candidates {}
foreach net [$eq_block getNets] {
  set driver [::eq_leaves::tree_driver $net]
  if {$driver eq ""} { continue }
  lappend eq_candidates [list $net $driver]
}
foreach candidate $eq_candidates {
  lassign $candidate net driver
  set driver_at [::eq_leaves::centre $driver]
  set sinks {}
  set diodes {}
  set xs [list [lindex $driver_at 0]]
  set ys [list [lindex $driver_at 1]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $inst
      continue
    }
    # buffers of the tree stay where the builder put them
    if {[regexp {^(clkbuf|delaybuf|clkleaf|clkload)} [$inst getName]]} {
      continue
    }
    set at [::eq_leaves::centre $inst]
    lappend sinks [list [$term getId] $at [$inst getName]/[[$term getMTerm] getName]]
    lappend xs [lindex $at 0]
    lappend ys [lindex $at 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span <= $::eq_leaf_span} { continue }
  set changed 0
  foreach group [::eq_leaves::groups $driver_at $sinks] {
    set sx 0.0
    set sy 0.0
    foreach sink $group {
      set sx [expr {$sx + [lindex $sink 1 0]}]
      set sy [expr {$sy + [lindex $sink 1 1]}]
    }
    set at [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    if {!$::eq_leaf_uniform && [::eq_leaves::distance $driver_at $at] <= $::eq_leaf_reach} { continue }
    if {!$changed} {
      foreach diode $diodes {
        odb::dbInst_destroy $diode
        incr eq_diodes
      }
      set changed 1
    }
    set name clkleaf_$eq_added
    set buffer [odb::dbInst_create $eq_block $eq_master $name]
    set new_net [odb::dbNet_create $eq_block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach sink $group {
      set term [odb::dbITerm_getITerm $eq_block [lindex $sink 0]]
      $term disconnect
      $term connect $new_net
    }
    $buffer setLocation [expr {round([lindex $at 0] * $eq_dbu - [$eq_master getWidth] / 2)}] \
                        [expr {round([lindex $at 1] * $eq_dbu - [$eq_master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend ::eq_leaf_nets $new_net
    incr eq_added
  }
  if {$changed} {
    lappend ::eq_leaf_nets $net
    incr eq_rebuilt
  }
}
utl::info FLW 961 "$eq_added clock leaf buffers on $eq_rebuilt clock nets over $::eq_leaf_span um ($eq_diodes antenna diodes removed)"

# ---------------------------------------------------------------- far tree buffers
# A tree net whose loads are buffers far from its driver (r11: one level-4
# net of a word gate carried 543 fF to three leaf buffers, whose inputs saw
# a 0.87 ns delay) gets a repeater half way to each leaf buffer of this
# script that lies over $::eq_trunk_reach um away, driving that buffer alone.
set eq_repeaters 0
if {$::eq_trunk_reach > 0} {
  set eq_trunks {}
  foreach net [$eq_block getNets] {
    set driver [::eq_leaves::tree_driver $net]
    if {$driver ne ""} { lappend eq_trunks [list $net $driver] }
  }
  foreach candidate $eq_trunks {
    lassign $candidate net driver
    set driver_at [::eq_leaves::centre $driver]
    set far {}
    set leaves {}
    set diodes {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { continue }
      set inst [$term getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
        continue
      }
      if {![string match clkleaf* [$inst getName]]} { continue }
      set at [::eq_leaves::centre $inst]
      lappend leaves [list $term $at]
      if {[::eq_leaves::distance $driver_at $at] > $::eq_trunk_reach} {
        lappend far [list $term $at]
      }
    }
    if {![llength $far]} { continue }
    if {$::eq_leaf_uniform} {
      set far $leaves
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr eq_diodes
    }
    foreach entry $far {
      lassign $entry term at
      set name clktrunk_$eq_repeaters
      set buffer [odb::dbInst_create $eq_block $eq_master $name]
      set new_net [odb::dbNet_create $eq_block ${name}_net]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $term disconnect
      $term connect $new_net
      set mx [expr {([lindex $driver_at 0] + [lindex $at 0]) / 2.0}]
      set my [expr {([lindex $driver_at 1] + [lindex $at 1]) / 2.0}]
      $buffer setLocation [expr {round($mx * $eq_dbu - [$eq_master getWidth] / 2)}] \
                          [expr {round($my * $eq_dbu - [$eq_master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      lappend ::eq_leaf_nets $new_net $net
      incr eq_repeaters
    }
  }
}
utl::info FLW 962 "$eq_repeaters repeaters to clock-tree buffers over $::eq_trunk_reach um from their driver"
