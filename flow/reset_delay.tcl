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
# (worst corner, timing as loaded); with none, the longest. To be called
# with the shift mode's timing of rst_n in force (test_mode at 1, the
# func SDC's hold exception on rst_n lifted).

if {![info exists ::eq_reset_removal_margin]} { set ::eq_reset_removal_margin 0.10 }

proc eq_reset_delay {} {
  set block [ord::get_db_block]
  set masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set pins {}
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match u_reset_sync.stage* [$inst getName]]} { continue }
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL"} { continue }
    lappend pins [$inst getName]/RESET_B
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
  foreach inst $cells {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set tried {}
    set choice ""
    foreach master $masters {
      replace_cell [get_cells $name] $master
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
      lappend tried [format "%s removal %.3f recovery %.3f" $master $removal $recovery]
      if {$removal >= $::eq_reset_removal_margin} {
        set choice $master
        break
      }
    }
    if {$choice eq ""} {
      set choice [lindex $masters end]
      replace_cell [get_cells $name] $choice
    }
    utl::info FLW 1084 "reset delay $name: $old -> $choice ([join $tried {; }])"
  }
  if {![llength $cells]} {
    utl::info FLW 1084 "reset delay: no delay cell on rst_n to the synchronizer"
  }
}
