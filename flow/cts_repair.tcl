# ======================================================================
# cts_repair.tcl  Timing repair on the built clock tree
# ======================================================================

# The port budgets count from the tree's mean arrival, so the SDC is
# read again once the tree exists and before any repair.
set ::clock_tree_built 1
read_sdc $::env(EQ_FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/rc_signoff.tcl

# ---------------------------------------------------------------- tree buffers beside the SRAMs
source flow/clock_sides.tcl

# ---------------------------------------------------------------- far sinks behind buffers
# Clock nets with sinks over 250 um apart get a buffer for each group of
# up to 8 sinks within 70 um that lies over 60 um from the driver. On the
# r10 tree (placement estimate, typical corner) this took the clock-pin
# slews over 150 ps from 108 pins (worst 342 ps) to none (worst 103 ps)
# with 384 buffers on 186 nets.
set ::eq_leaf_span 250.0
set ::eq_leaf_diameter 70.0
set ::eq_leaf_reach 60.0
# Leaf buffers over 250 um from the tree buffer that drives them get a
# repeater half way. In r11 a level-4 net of a word gate carried 543 fF
# to three far leaf buffers; routed, the capture clock there came 0.87 ns
# late through one buffer and the scan-input hold missed by 0.485 ns at
# sign-off, against +0.06 ns in the flow's placement estimate.
set ::eq_trunk_reach 250.0
# A net that gets leaf buffers or repeaters gets them on every load
# (EQ_LEAF_UNIFORM), so that its sinks keep equal stage counts. With the
# trim below this took r14's tree from 1.13 to 0.99 ns of register clock
# spread at the placement estimate, and from 39 to 20 registers over
# 0.5 ns from the mean (run r14u).
set ::eq_leaf_uniform [expr {$::env(EQ_LEAF_UNIFORM) eq "1"}]
source flow/clock_leaves.tcl

# ---------------------------------------------------------------- late end of the tree
# With the lift step below, the leaf buffers and repeaters are legalized
# first, so that trim and lift judge arrivals from where they will stay:
# in trial r20t-1 repeaters set half way across the keep-out moved to its
# edge afterwards and their branches arrived 0.24 ns later than the lift
# step had judged.
set eq_lift_on [expr {[info exists ::env(EQ_CLOCK_LIFT)] && $::env(EQ_CLOCK_LIFT) ne ""}]
if {$eq_lift_on} {
  detailed_placement
}
if {$::env(EQ_CLOCK_TRIM) eq "1"} {
  source flow/clock_trim.tcl
}

# ---------------------------------------------------------------- far branches up the tree
# Branches whose registers arrive over EQ_CLOCK_LIFT ns after the mean
# take their clock from a node one level up, within their clock gate, and
# no net takes more than 8 loads that way. Trials on r18's placement (slow
# corner, placement parasitics, at the end of this stage): without the
# step the latest register came 0.68 ns after the mean (13 pins beyond
# 0.50 ns; routed, r18e had 70); with repeaters and leaf buffers only as
# branches and no legalization before it, 0.42 ns (trial r20t-1); with
# every tree buffer as a branch and no load cap, lifted branches loaded
# the upper nets and pulled their neighbours late, round after round
# (r20t-2, stopped); as here, 0.20 ns, 278 branches in 20 rounds (r20t-3).
# Routed, r18e's far branches read about 0.2 ns later than this estimate,
# hence 0.20. Off by default (flow/config.mk): run r21 took it to GDS and
# its route-step ECO left setup at -1.230 ns (runs/r21_closure.rst).
if {$eq_lift_on} {
  set ::eq_lift_late $::env(EQ_CLOCK_LIFT)
  source flow/clock_lift.tcl
}

# ---------------------------------------------------------------- fanout limit on tree nets
# No tree net keeps more than 8 loads (r25: one root buffer drove 16).
source flow/clock_fanout.tcl

# ---------------------------------------------------------------- SRAM clock branches
set ::eq_sram_clock_lead $::env(EQ_SRAM_CLOCK_LEAD)
source flow/sram_clock.tcl

# ---------------------------------------------------------------- input diodes
source flow/input_diodes.tcl
detailed_placement
source flow/input_diodes_fix.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- tree report
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- setup in functional mode
# With scan_en and test_mode free, rst_n reaches every reset pin through
# the test-mode bypass under the 8.70 ns bound, and scan_en every clock
# gate, which misses by up to 2.6 ns on paths that no mode has. Setup is
# therefore repaired with both held as in func.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max
repair_timing_helper -setup

# ---------------------------------------------------------------- hold with test pins free
# Hold is repaired with the pins free again, so that the shift paths
# through the scan inputs are mended too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing_helper -hold

# ---------------------------------------------------------------- hold at the SRAM inputs
# Extraction reads hold at the SRAM data and address pins about 0.4 ns
# worse than placement parasitics do (r12b), and global route keeps these
# pins out of its hold round. With EQ_CTS_SRAM_HOLD_MARGIN set, a round
# of its own mends them here with that margin; every other endpoint is
# set aside by a hold false path that exists only during the round.
if {[info exists ::env(EQ_CTS_SRAM_HOLD_MARGIN)] && $::env(EQ_CTS_SRAM_HOLD_MARGIN) ne ""} {
  set sram_cells [get_cells -hierarchical *u_macro]
  set other_regs {}
  foreach reg [all_registers] {
    if {[lsearch -exact $sram_cells $reg] < 0} { lappend other_regs $reg }
  }
  utl::info FLW 975 "SRAM hold round: [llength $sram_cells] SRAMs, [llength $other_regs] other registers set aside"
  set_false_path -hold -to $other_regs
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $::env(EQ_CTS_SRAM_HOLD_MARGIN) -allow_setup_violations
  unset_path_exceptions -hold -to $other_regs
  unset_path_exceptions -hold -to [all_outputs]
}

# ---------------------------------------------------------------- hold in shift mode
# In shift the synchronizer is bypassed and rst_n is a scan input with a
# removal check at its two stages, which the func SDC drops. With the
# bypass selected and that exception lifted, the timing of rst_n is the
# shift SDC's (same port budget). Both are put back afterwards.
# The func SDC's recovery bound on rst_n is held $::env(EQ_RESET_RECOVERY_MARGIN)
# ns tighter during the round, so that its delay cells leave room for the
# routed wire (r25: recovery -0.109 ns at sign-off behind a 0.751 ns
# delay cell), and reset_delay.tcl then keeps the shortest delay cell on
# that wire that meets removal.
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports rst_n]
set_max_delay [expr {8.70 - $::env(EQ_RESET_RECOVERY_MARGIN)}] -ignore_clock_latency -from [get_ports rst_n]
report_worst_slack -min
repair_timing_helper -hold
source flow/reset_delay.tcl
set ::eq_reset_removal_margin $::env(HOLD_SLACK_MARGIN)
eq_reset_delay 1
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n]
unset_case_analysis [get_ports test_mode]
set_false_path -hold -from [get_ports rst_n]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# Later stages read the SDC that this stage writes, with func held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max
report_worst_slack -min
report_tns
source flow/clock_band.tcl
eq_clock_band cts
