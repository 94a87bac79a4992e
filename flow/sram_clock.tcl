# ======================================================================
# sram_clock.tcl  Clock of the centroid SRAM no later than its captures
# ======================================================================

# The tree builder balances each SRAM's clock pin against the registers
# with a chain of delay buffers. For the centroid store that chain put
# A_CLK 0.30 ns (r11, extracted) to 0.49 ns (r12, global route) after the
# clock of the centroid registers that capture its read data, and that
# read path (5.47 ns clock-to-output at the slow corner, then about 2 mm
# of wire) held the worst setup slack of the block: -0.639 ns in r11.
# Buffers of the chain that drive only the next buffer or the SRAM are
# removed, last first, while the SRAM's clock arrives later than
# $::eq_sram_clock_lead ns before the mean clock arrival of the registers
# that its read paths reach (slow corner, placement parasitics). The lead
# allows for the gap between this estimate and the routed clock: on r12's
# clock tree the estimate put A_CLK 0.11 ns after its captures, while
# global route read 0.49 ns and r11's extraction 0.30 ns. The SRAM's
# input hold, which the earlier clock makes harder, is then repaired with
# the rest of hold in cts_repair.tcl.

if {![info exists ::eq_early_srams]} { set ::eq_early_srams {u_cstore.u_sram.u_macro} }
if {![info exists ::eq_sram_clock_lead]} { set ::eq_sram_clock_lead 0.25 }

namespace eval ::eq_sram_clock {
  # latest clock arrival at a clock pin over the corners (the slow one)
  proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }
}

set eq_block [ord::get_db_block]
foreach eq_sram $::eq_early_srams {
  set clkpin [get_pins $eq_sram/A_CLK]
  # capture registers of the read paths: endpoints of the 32 worst
  set captures {}
  foreach end [find_timing_paths -from [get_cells $eq_sram] -path_delay max \
                 -group_path_count 32 -endpoint_path_count 1] {
    set cpin [get_property $end endpoint_clock_pin]
    if {$cpin ne ""} { lappend captures $cpin }
  }
  if {![llength $captures]} {
    utl::error FLW 981 "no capture register found for $eq_sram"
  }
  set removed 0
  while {1} {
    estimate_parasitics -placement
    set sum 0.0
    foreach cpin $captures { set sum [expr {$sum + [::eq_sram_clock::arrival $cpin]}] }
    set mean [expr {$sum / [llength $captures]}]
    set now [::eq_sram_clock::arrival $clkpin]
    utl::info FLW 982 [format "%s A_CLK at %.3f ns, its %d capture registers at %.3f ns (mean)" \
                         $eq_sram $now [llength $captures] $mean]
    if {$now <= $mean - $::eq_sram_clock_lead} { break }
    # the chain's last buffer: the driver of the SRAM clock net, if it is
    # a delay buffer of the builder that drives nothing else
    set iterm [[ord::get_db_block] findITerm $eq_sram/A_CLK]
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      utl::warn FLW 983 "$eq_sram: no single-load delay buffer left on its clock"
      break
    }
    # remove the buffer: the SRAM pin moves to the buffer's input net
    set in_net [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $in_net
    set name [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    utl::info FLW 984 "$eq_sram: delay buffer $name removed from its clock"
    incr removed
  }
  utl::info FLW 985 "$eq_sram: $removed delay buffers removed"
}
