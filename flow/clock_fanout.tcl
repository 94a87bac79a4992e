# ======================================================================
# clock_fanout.tcl  Clock nets over the fanout limit split behind buffers
# ======================================================================

# The Liberty fanout limit of 8 binds the clock tree. Where the levels of
# a small H-tree lie close together, the tree builder leaves them out and
# the root drives every leaf buffer: in run r25 the root buffer of one
# split stage gate's tree (clkbuf_0_u_llr.g_stage_gate[1].u_gate.
# gated_clk_split6, 96 sinks, "path depth 2") drove its 16 level-4
# buffers, and sign-off failed the clock fanout item; the balancing
# buffers removed after the tree (clock_trim.tcl) also hand their loads
# to the net above. Here every net that a clock-tree buffer or clock gate
# drives and that has more than $::eq_fanout_limit loads (antenna diodes
# not counted) gets its loads halved at the median of the longer side
# until each part has no more than the limit, and each part goes behind a
# new buffer (clkfan_*) at its centre, driven by the old net. Every load
# of such a net then sees one stage more, so the net's own sinks stay
# balanced among themselves. Detailed placement legalizes the buffers.

if {![info exists ::eq_fanout_limit]} { set ::eq_fanout_limit 8 }

namespace eval ::eq_fanout {
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  proc centre {inst} {
    variable dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  proc is_tree_driver {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(clkbuf|delaybuf|clkleaf|clktrunk|clkload|clkfan|sramclk)} [$inst getName]]
          || [string match sg13g2_*lgcp* $master]}
  }

  # parts of at most $limit loads ({iterm-id x y} entries), halved at the
  # median of the longer side
  proc parts {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
    set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [parts [lrange $sorted $half end] $limit]
  }
}

set eq_fanout_block [ord::get_db_block]
set eq_fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
set eq_fanout_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eq_fanout_added 0
set eq_fanout_nets 0
set eq_fanout_candidates {}
foreach net [$eq_fanout_block getNets] {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || ![::eq_fanout::is_tree_driver $driver]} { continue }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { continue }
    lappend loads [list [$term getId] {*}[::eq_fanout::centre $inst]]
  }
  if {[llength $loads] > $::eq_fanout_limit} {
    lappend eq_fanout_candidates [list $net $driver $loads]
  }
}
foreach candidate $eq_fanout_candidates {
  lassign $candidate net driver loads
  set groups [::eq_fanout::parts $loads $::eq_fanout_limit]
  if {[llength $groups] > $::eq_fanout_limit} {
    utl::error FLW 1080 "[$net getName]: [llength $loads] clock loads need more than one new level"
  }
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    set name clkfan_$eq_fanout_added
    set buffer [odb::dbInst_create $eq_fanout_block $eq_fanout_master $name]
    set new_net [odb::dbNet_create $eq_fanout_block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach load $group {
      set term [odb::dbITerm_getITerm $eq_fanout_block [lindex $load 0]]
      $term disconnect
      $term connect $new_net
    }
    $buffer setLocation [expr {round($x * $eq_fanout_dbu - [$eq_fanout_master getWidth] / 2)}] \
                        [expr {round($y * $eq_fanout_dbu - [$eq_fanout_master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    incr eq_fanout_added
  }
  utl::info FLW 1081 "[$net getName]: [llength $loads] loads of [$driver getName] behind [llength $groups] buffers"
  incr eq_fanout_nets
}
utl::info FLW 1082 "$eq_fanout_added clock buffers on $eq_fanout_nets clock nets over $::eq_fanout_limit loads"
