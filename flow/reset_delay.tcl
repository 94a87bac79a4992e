# ======================================================================
# reset_delay.tcl  The smallest delay cell that meets removal on rst_n
# ======================================================================

# In shift, rst_n is a scan input and the reset synchronizer's two stages
# have a removal check against it; in func the same wire has the recovery
# bound of the func SDC (8.70 ns from rst_n, latency ignored, input delay
# from the clock mean). The shift hold round puts a delay cell on that
# wire: in run r25 a sg13g2_dlygate4sd3_1 (hold9839, 0.751 ns at the slow
# corner, 0.282 ns at the fast), which left removal +0.233 ns at the fast
# corner and recovery -0.109 ns at the slow one on sign-off's extraction.
# Every delay cell on the wire from rst_n to the stages' RESET_B pins is
# tried here with the kit's three delay cells, shortest first, and keeps
# the first that gives removal at least $::eq_reset_removal_margin ns
# (worst corner, timing as loaded) and meets the tighter recovery bound;
# with none, the one whose worse of
# removal and recovery (against the tighter bound) is best: in the ECO
# replay on r25's routed database, removal read 0.015, 0.052 and 0.176 ns
# and recovery 0.381, 0.296 and -0.017 ns for the three, against a
# margin of 0.10 ns, and sg13g2_dlygate4sd2_1 is kept. Where the
# wire has no delay cell and removal is short of that margin (the ECO
# replay on r25's routed database, with the tighter recovery bound), one
# is put in front of both pins and sized the same way. To be called
# with the shift mode's timing of rst_n in force (test_mode at 1, the
# func SDC's hold exception on rst_n lifted).

if {![info exists ::eq_reset_removal_margin]} { set ::eq_reset_removal_margin 0.10 }

proc eq_reset_delay {{estimate 0}} {
  set block [ord::get_db_block]
  set masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set pins {}
  set terms {}
  set stages {}
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match u_reset_sync.stage* [$inst getName]]} { continue }
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL"} { continue }
    lappend pins [$inst getName]/RESET_B
    lappend terms $term
    lappend stages $inst
    set net [$term getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_dlygate4sd* [[$driver getMaster] getName]]} { break }
      if {$driver ni $cells} { lappend cells $driver }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[llength $pins] != 2} {
    utl::error FLW 1083 "reset synchronizer: [llength $pins] RESET_B pins found, 2 expected"
  }
  set sta_pins [get_pins $pins]
  set measure {{sta_pins} {
    set removal Inf
    set recovery Inf
    foreach pin $sta_pins {
      foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
        set removal [expr {min($removal, [get_property $path slack])}]
      }
      foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set recovery [expr {min($recovery, [get_property $path slack])}]
      }
    }
    list $removal $recovery
  }}

  # no delay cell yet: one is put in front of both pins if removal needs it
  if {![llength $cells]} {
    lassign [apply $measure $sta_pins] removal recovery
    set first_net [[lindex $terms 0] getNet]
    if {$removal >= $::eq_reset_removal_margin} {
      utl::info FLW 1084 [format "reset delay: no delay cell on rst_n to the synchronizer, none needed (removal %.3f, recovery %.3f ns)" $removal $recovery]
      return
    }
    if {[[lindex $terms 1] getNet] ne $first_net} {
      utl::error FLW 1086 "reset synchronizer: its two RESET_B pins are on different nets"
    }
    set master [[ord::get_db] findMaster [lindex $masters 0]]
    set serial 0
    while {[$block findInst rst_delay_$serial] ne "NULL"} { incr serial }
    set inst [odb::dbInst_create $block $master rst_delay_$serial]
    set net [odb::dbNet_create $block rst_delay_${serial}_net]
    [$inst findITerm A] connect $first_net
    [$inst findITerm X] connect $net
    foreach term $terms {
      $term disconnect
      $term connect $net
    }
    set x 0
    set y 0
    foreach stage $stages {
      lassign [$stage getLocation] sx sy
      set x [expr {$x + $sx / 2}]
      set y [expr {$y + $sy / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    utl::info FLW 1084 [format "reset delay: removal %.3f ns without a delay cell, rst_delay_%d put in front of the synchronizer" $removal $serial]
  }

  foreach inst $cells {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set tried {}
    set choice ""
    set best {}
    foreach master $masters {
      replace_cell [get_cells $name] $master
      if {$estimate} { estimate_parasitics -placement }
      lassign [apply $measure $sta_pins] removal recovery
      lappend tried [format "%s removal %.3f recovery %.3f" $master $removal $recovery]
      if {$removal >= $::eq_reset_removal_margin && $recovery >= 0} {
        set choice $master
        break
      }
      set worse [expr {min($removal, $recovery)}]
      if {$best eq "" || $worse > [lindex $best 0]} {
        set best [list $worse $master]
      }
    }
    if {$choice eq ""} {
      set choice [lindex $best 1]
      replace_cell [get_cells $name] $choice
      if {$estimate} { estimate_parasitics -placement }
    }
    utl::info FLW 1084 "reset delay $name: $old -> $choice ([join $tried {; }])"
  }
}
