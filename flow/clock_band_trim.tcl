# ======================================================================
# clock_band_trim.tcl  Late branches of the routed clock tree made earlier
# ======================================================================
# Sourced by the route-step ECO (drt_eco.tcl) once the routed design is
# extracted, before any repair; and by nothing else.
#
# The tree builder pads branches that it judges early with delay buffers
# (delaybuf_*, on delaynet_* nets), and judges them on its own wire
# estimate. Where a branch's trunk crosses an SRAM, the routed wire is far
# longer than that estimate: in run r23 the net clknet_4_1_0_clk, which
# runs from below SRAM u_bank_b0 to the channel above it, carried 0.40 pF
# of wire and 0.31 ns of wire delay (it goes round the SRAM), and the two
# capture gates behind it, padded by delaybuf_120_clk, clocked their 32
# registers up to 0.69 ns after the mean of all register clock pins on
# sign-off's slow-corner extraction (sign-off's port skew 0.514 ns at the
# first register of scan chain 0, one of them).
#
# Here the routed arrivals decide, in rounds on updated timing. For each
# register that arrives over $::eq_trim_late ns after the mean, the
# nearest delay buffer above it is removed (its loads join its input
# net); where none may go, the highest tree buffer above it takes its
# clock from its driver's input net instead (a lift: one stage less). A
# change is made only where every register below it arrives after the
# mean, and stays within $::eq_trim_early ns before the mean after losing
# the change's gain (the arrival difference that the change takes out,
# wire included). The first condition keeps the step off the upper tree:
# on r23's routed tree without it, a second round took delaybuf_141_clk
# from above 2,193 registers and moved half the tree 0.117 ns earlier.
# On that tree, every one of the 474 registers below clkbuf_4_1_0_clk
# arrives 0.22 ns or more after the mean, so that trunk is the lift. The
# nets that the step changes are routed again with the rest of the ECO's
# changes, and its setup and hold repair follow on the new arrivals.

if {![info exists ::eq_trim_late]}  { set ::eq_trim_late 0.40 }
if {![info exists ::eq_trim_early]} { set ::eq_trim_early 0.40 }

namespace eval ::eq_trim {
  # register clock pins (SRAMs left out) and their latest rising arrival
  proc arrivals {} {
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
    }
    set result [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
      set value [get_property $pin arrival_max_rise]
      if {$value eq "" || $value eq "INF"} { continue }
      dict set result [sta::sta_to_db_pin $pin] $value
    }
    if {![dict size $result]} {
      utl::error FLW 1051 "clock band trim: no register clock arrivals"
    }
    return $result
  }

  proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
  }

  proc output_of {inst} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { return $term }
    }
    return "NULL"
  }

  # the clock input through which a tree cell passes the clock
  proc clock_input_of {inst} {
    foreach name {A CLK} {
      set term [$inst findITerm $name]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { return $term }
    }
    return "NULL"
  }

  proc is_buffer {inst} {
    get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
  }

  proc is_delay_buffer {inst} {
    expr {[string match delaybuf_* [$inst getName]] && [is_buffer $inst]}
  }

  proc driver_of {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { return $term }
    }
    return "NULL"
  }

  proc input_count {net} {
    set count 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr count }
    }
    return $count
  }

  # register clock pins below a tree cell's output
  proc sinks {inst registers} {
    set found {}
    set out [output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return $found }
    foreach term [[$out getNet] getITerms] {
      if {![$term isInputSignal]} { continue }
      if {[dict exists $registers $term]} {
        lappend found $term
      } elseif {[clock_input_of [$term getInst]] eq $term} {
        set found [concat $found [sinks [$term getInst] $registers]]
      }
    }
    return $found
  }

  # tree cells above a register clock pin, nearest first
  proc cells_above {term} {
    set found {}
    set net [$term getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} { break }
      set inst [$driver getInst]
      lappend found $inst
      set in [clock_input_of $inst]
      if {$in eq "NULL"} { break }
      set net [$in getNet]
    }
    return $found
  }

  proc remove {inst} {
    set in_net  [[clock_input_of $inst] getNet]
    set out_net [[output_of $inst] getNet]
    set names [list [$in_net getName] [$out_net getName]]
    set loads {}
    foreach term [$out_net getITerms] {
      if {$term ne [output_of $inst]} { lappend loads $term }
    }
    foreach term $loads {
      $term disconnect
      $term connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $names
  }

  # a tree buffer takes its clock from its driver's input net
  proc lift {inst} {
    set term [clock_input_of $inst]
    set old_net [$term getNet]
    set new_net [[clock_input_of [[driver_of $old_net] getInst]] getNet]
    $term disconnect
    $term connect $new_net
    return [list [$old_net getName] [$new_net getName]]
  }
}

# One round: for each register over the late bar, not yet below a change
# of this round, the nearest delay buffer above it that may go; failing
# that, the highest tree buffer above it that may take its clock from its
# driver's input net (a lift). A change may be made when every register
# below it arrives after the mean and stays within the early bar after
# losing the change's gain, when no register below it lies below another
# change of the round, and when the net that takes its loads (a removal)
# or its input (a lift) keeps within the fanout limit of 8.
proc eq_clock_band_allowed {inst gain registers mean claimed} {
  set below [::eq_trim::sinks $inst $registers]
  if {![llength $below]} { return {} }
  set lowest Inf
  foreach sink $below {
    if {[dict exists $claimed $sink]} { return {} }
    set lowest [expr {min($lowest, [dict get $registers $sink] - $mean)}]
  }
  if {$lowest < 0.0 || $lowest - $gain < -$::eq_trim_early} { return {} }
  return [list $below [expr {$lowest - $gain}]]
}

proc eq_clock_band_round {registers mean} {
  set claimed [dict create]
  set changes {}
  dict for {term value} $registers {
    if {$value - $mean <= $::eq_trim_late || [dict exists $claimed $term]} { continue }
    set cells [::eq_trim::cells_above $term]
    set choice {}
    foreach inst $cells {
      if {![::eq_trim::is_delay_buffer $inst]} { continue }
      # its loads join its input net, which must stay within the limit
      set in_net [[::eq_trim::clock_input_of $inst] getNet]
      set out_net [[::eq_trim::output_of $inst] getNet]
      if {[::eq_trim::input_count $in_net] - 1 + [::eq_trim::input_count $out_net] > 8} { continue }
      set gain [expr {[::eq_trim::arrival [::eq_trim::output_of $inst]]
                      - [::eq_trim::arrival [::eq_trim::clock_input_of $inst]]}]
      set allowed [eq_clock_band_allowed $inst $gain $registers $mean $claimed]
      if {[llength $allowed]} {
        set choice [list remove $inst $gain {*}$allowed]
        break
      }
    }
    if {![llength $choice]} {
      foreach inst [lreverse $cells] {
        if {![::eq_trim::is_buffer $inst]} { continue }
        set in [::eq_trim::clock_input_of $inst]
        set driver [::eq_trim::driver_of [$in getNet]]
        if {$driver eq "NULL" || ![::eq_trim::is_buffer [$driver getInst]]} { continue }
        set driver_in [::eq_trim::clock_input_of [$driver getInst]]
        if {[::eq_trim::input_count [$driver_in getNet]] + 1 > 8} { continue }
        set gain [expr {[::eq_trim::arrival $in] - [::eq_trim::arrival $driver_in]}]
        set allowed [eq_clock_band_allowed $inst $gain $registers $mean $claimed]
        if {[llength $allowed]} {
          set choice [list lift $inst $gain {*}$allowed]
          break
        }
      }
    }
    if {![llength $choice]} { continue }
    lassign $choice kind inst gain below lowest
    foreach sink $below { dict set claimed $sink 1 }
    lappend changes [list $kind $inst $gain $below $lowest]
  }
  return $changes
}

# Rounds, at most four, on the routed arrivals less the gains of the
# changes made: timing is not updated between rounds, since a changed net
# has only a placement estimate until it is routed again, and that
# estimate knows no SRAM to go round (on r23, clknet_leaf_14_clk reaches
# a load below SRAM u_bank_b0 round the SRAM's west end). Once the rounds
# are done, the changed nets get a placement estimate and every other net
# its extraction again (eco_read_spef in drt_eco.tcl, from the
# extraction tag given).
proc eq_clock_band_trim {tag} {
  set registers [::eq_trim::arrivals]
  set touched {}
  set made 0
  for {set round 1} {$round <= 4} {incr round} {
    set sum 0.0
    dict for {term value} $registers { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [dict size $registers]}]
    set late 0
    dict for {term value} $registers {
      if {$value - $mean > $::eq_trim_late} { incr late }
    }
    set changes [eq_clock_band_round $registers $mean]
    utl::info FLW 1052 [format "clock band trim round %d: mean %.3f ns, %d register clock pins over %.2f ns late, %d changes" \
      $round $mean $late $::eq_trim_late [llength $changes]]
    if {![llength $changes]} { break }
    foreach change $changes {
      lassign $change kind inst gain below lowest
      set name [$inst getName]
      if {$kind eq "remove"} {
        set nets [::eq_trim::remove $inst]
      } else {
        set nets [::eq_trim::lift $inst]
      }
      foreach sink $below {
        dict set registers $sink [expr {[dict get $registers $sink] - $gain}]
      }
      set touched [concat $touched $nets]
      incr made
      utl::info FLW 1053 [format "clock band trim: %s %s (%.3f ns, %d registers below, lowest offset after %.3f ns; nets %s)" \
        $kind $name $gain [llength $below] $lowest $nets]
    }
  }
  set values [lsort -real [dict values $registers]]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  utl::info FLW 1054 [format "clock band trim: %d changes; routed arrivals less their gains %.3f to %.3f ns about a mean of %.3f ns" \
    $made [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}] $mean]
  if {$made} {
    estimate_parasitics -placement
    eco_read_spef $tag [lsort -unique $touched]
  }
}
