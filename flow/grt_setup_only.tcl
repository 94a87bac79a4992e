# ======================================================================
# grt_setup_only.tcl  Setup-only repair at global route
# ======================================================================

# The flow's hold repair at this stage put buffers at the SRAM data pins,
# and the incremental route that followed stopped with GRT-0232 (r10).
# Hold is repaired on the clock tree, and what extraction still shows is
# left to the routed ECO. Hooks are sourced inside a procedure, so the
# flow's helper is redefined in the global namespace.
rename ::repair_timing_helper ::repair_timing_helper_both
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_both -setup {*}$args
}

# Repair at global route reads the per-corner parasitics of sign-off.
source flow/rc_signoff.tcl

# The SDC that the clock-tree stage writes holds scan_en and test_mode at
# 0, and repair_design skips constant nets: in r10 the scan-enable tree
# kept a buf_1 driving 0.43 pF to the clock gates' test enables (3.04 ns
# of slew against the kit's 2.51 ns). The pins are freed for the
# electrical repair only, and held again for the timing repair.
rename ::repair_design_helper ::repair_design_helper_flow
proc ::repair_design_helper {args} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  ::repair_design_helper_flow {*}$args
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
