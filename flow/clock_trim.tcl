# ======================================================================
# clock_trim.tcl  Balancing buffers off the late end of the tree
# ======================================================================

# The tree builder balances the clock gates against the registers with
# chains of delay buffers, and the leaf buffers and repeaters added after
# it (clock_leaves.tcl) then put up to four more stages in front of some
# gated registers: on r14's tree 39 registers arrived over 0.5 ns after
# the mean. A delay buffer of the builder whose registers all arrive late
# is removed, so long as the earliest of them stays within
# $::eq_trim_early ns of the mean; the latest such buffer goes first, one
# at a time (slow corner, placement parasitics).

if {![info exists ::eq_trim_late]}  { set ::eq_trim_late 0.25 }
if {![info exists ::eq_trim_early]} { set ::eq_trim_early 0.30 }
if {![info exists ::eq_trim_step]}  { set ::eq_trim_step 0.13 }

namespace eval ::eq_trim {
  # clock pins of the registers below a net, through buffers and gates
  proc registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach term [$current getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } else {
          lappend pins [$term getId]
        }
      }
    }
    return $pins
  }
}

set eq_block [ord::get_db_block]
set eq_removed 0
for {set round 0} {$round < 80} {incr round} {
  estimate_parasitics -placement
  set arrival {}
  set sum 0.0
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    dict set arrival [[sta::sta_to_db_pin $pin] getId] $value
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrival]}]
  set best ""
  set best_late 0.0
  foreach inst [$eq_block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set pins [::eq_trim::registers [[$inst findITerm X] getNet]]
    if {![llength $pins]} {
      continue
    }
    set early 1e9
    set late -1e9
    foreach pin $pins {
      if {![dict exists $arrival $pin]} {
        continue
      }
      set value [dict get $arrival $pin]
      set early [expr {min($early, $value)}]
      set late [expr {max($late, $value)}]
    }
    if {$late > $mean + $::eq_trim_late && $early - $::eq_trim_step > $mean - $::eq_trim_early && $late > $best_late} {
      set best $inst
      set best_late $late
    }
  }
  if {$best eq ""} {
    break
  }
  # the buffer's loads move to its input net
  set in_net [[$best findITerm A] getNet]
  set out_net [[$best findITerm X] getNet]
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $best} {
      $term disconnect
      $term connect $in_net
    }
  }
  set name [$best getName]
  odb::dbInst_destroy $best
  odb::dbNet_destroy $out_net
  incr eq_removed
  utl::info FLW 977 [format "%s removed: its latest register at %.3f ns, mean %.3f ns" $name $best_late $mean]
}
utl::info FLW 978 [format "%d balancing buffers removed from the late end of the tree; register clock mean %.3f ns" $eq_removed $mean]
