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
