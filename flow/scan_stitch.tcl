# ======================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 8
set band_height [expr {30.0 * $dbu}]

# ---------------------------------------------------------------- scan registers
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $registers]
if {$total < $chain_count} {
  utl::error FLW 950 "only $total scan registers"
}
set registers [lsort -integer -index 1 $registers]

# ---------------------------------------------------------------- order
# Eight strips by x, equal to within one register. A chain snakes down
# the west half of its strip and back up the east half in 30 um bands,
# so that both of its ends lie near the north pins.
proc serpentine {members band_height downward} {
  set banded {}
  foreach member $members {
    set band [expr {int([lindex $member 2] / $band_height)}]
    lappend banded [list $band {*}$member]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach band $bands {
    set in_band [lsearch -all -inline -integer -index 0 $banded $band]
    set in_band [lsort -integer -index 2 $in_band]
    if {!$eastward} {
      set in_band [lreverse $in_band]
    }
    foreach item $in_band {
      lappend ordered [lindex $item 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set strip  [lrange $registers $start [expr {$start + $length - 1}]]
  set half   [expr {$length / 2}]
  set west_half [lrange $strip 0 [expr {$half - 1}]]
  set east_half [lrange $strip $half end]
  lappend chains [concat [serpentine $west_half $band_height 1] \
                         [serpentine $east_half $band_height 0]]
  incr start $length
}

# ---------------------------------------------------------------- stitching
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 951 "scan_in\[$chain\] or scan_out\[$chain\] is not a port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }

  # The RTL ties scan_out low. The port leaves that net for the last Q.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie
      }
    }
  }
  utl::info FLW 952 "Chain $chain: [llength $members] registers"
}
close $report
