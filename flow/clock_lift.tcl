# ======================================================================
# clock_lift.tcl  Late far branches of the tree moved up to an earlier node
# ======================================================================

# The tree builder builds the H-tree of a word gate over the main cluster
# of its 64 registers. Where some of them lie across the monitor keep-out
# (r18e: 16 centroid registers of word 8 of u_bmu_fwd 600 to 800 um west
# of the rest), the far ones hang off level-4 nodes and reach their
# registers through a repeater and a leaf buffer (clock_leaves.tcl) over
# wires that go round the keep-out: routed, they arrived up to 0.89 ns
# after the register mean (70 register clock pins beyond the 0.50 ns band).
# Every node below a clock gate carries the same gated clock, so such a
# branch may take its clock from any node above its driver. This script
# moves the input of a branch (a buffer of the tree with everything below
# it: the builder's buffers, repeaters and leaf buffers) whose registers
# arrive over $::eq_lift_late ns after the mean one level up, to the input
# net of the buffer that drives it, so long as
# the earliest of them stays within $::eq_lift_early ns of the mean (slow
# corner, placement parasitics) and the net above takes no more than
# $::eq_lift_fanout loads. Branches that share no register move in
# the same round; the rounds go on until no branch qualifies. A buffer
# left without loads is removed. No branch moves above a clock gate, so
# each register keeps its gate.

if {![info exists ::eq_lift_late]}   { set ::eq_lift_late 0.30 }
if {![info exists ::eq_lift_early]}  { set ::eq_lift_early 0.30 }
if {![info exists ::eq_lift_rounds]} { set ::eq_lift_rounds 200 }
if {![info exists ::eq_lift_fanout]} { set ::eq_lift_fanout 8 }

namespace eval ::eq_lift {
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
        } elseif {![string match sg13g2_antenna* $master]} {
          lappend pins [$term getId]
        }
      }
    }
    return $pins
  }

  # the instance that drives a net, or ""
  proc driver {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getInst]
      }
    }
    return ""
  }

  proc arrival {inst pin} {
    return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
  }
}

set eq_block [ord::get_db_block]
set eq_lifted 0
set eq_lift_moves {}
for {set round 0} {$round < $::eq_lift_rounds} {incr round} {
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
  set candidates {}
  foreach inst [$eq_block getInsts] {
    if {![regexp {^(clktrunk_|clkleaf_|clkbuf_|delaybuf_)} [$inst getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL"} {
      continue
    }
    # its driver must be a buffer of the tree, itself driven from the tree;
    # a leaf buffer stays behind its own repeater, and the repeater moves
    set parent [::eq_lift::driver $in_net]
    if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      continue
    }
    if {![regexp {^(clkbuf_|delaybuf_)} [$parent getName]]} {
      continue
    }
    set up_net [[$parent findITerm A] getNet]
    if {$up_net eq "NULL"} {
      continue
    }
    if {[::eq_lift::driver $up_net] eq "" && [llength [$up_net getBTerms]] == 0} {
      continue
    }
    # a net that already drives $::eq_lift_fanout loads takes no more
    if {[llength [$up_net getITerms]] - 1 >= $::eq_lift_fanout} {
      continue
    }
    set pins [::eq_lift::registers [[$inst findITerm X] getNet]]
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
    if {$late < -1e8 || $late <= $mean + $::eq_lift_late} {
      continue
    }
    # what the move gains: the parent's stage
    set gain [expr {[::eq_lift::arrival $parent X] - [::eq_lift::arrival $parent A]}]
    if {$early - $gain > $mean - $::eq_lift_early} {
      lappend candidates [list $late $inst $parent $up_net $gain $pins [llength $pins]]
    }
  }
  if {![llength $candidates]} {
    break
  }
  # latest first, and of branches with the same latest register the one
  # with the fewest registers; a branch whose registers overlap one already
  # moved in this round waits for the next
  set taken {}
  set moved 0
  set candidates [lsort -integer -increasing -index 6 $candidates]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate late inst parent up_net gain pins
    set overlap 0
    foreach pin $pins {
      if {[dict exists $taken $pin]} {
        set overlap 1
        break
      }
    }
    if {$overlap || [dict exists $taken parent:[$parent getId]]} {
      continue
    }
    foreach pin $pins {
      dict set taken $pin 1
    }
    dict set taken parent:[$parent getId] 1
    set term [$inst findITerm A]
    $term disconnect
    $term connect $up_net
    incr eq_lifted
    incr moved
    utl::info FLW 980 [format "%s moved from the output of %s to its input: its latest register at %.3f ns, mean %.3f ns, stage %.3f ns" \
      [$inst getName] [$parent getName] $late $mean $gain]
    # a buffer left without loads goes
    set out_net [[$parent findITerm X] getNet]
    set loads 0
    foreach other [$out_net getITerms] {
      if {![$other isOutputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach other [$out_net getITerms] {
        if {[$other getInst] ne $parent} {
          odb::dbInst_destroy [$other getInst]
        }
      }
      utl::info FLW 982 "[$parent getName] removed: no loads left"
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $out_net
    }
  }
  utl::info FLW 983 "round $round: $moved branches moved"
}
estimate_parasitics -placement
utl::info FLW 981 [format "%d far branches moved up the tree; register clock mean %.3f ns" $eq_lifted $mean]
