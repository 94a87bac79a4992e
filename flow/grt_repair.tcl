# ======================================================================
# grt_repair.tcl  Design and setup repair on global-route parasitics
# ======================================================================

# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR).
# Its hold repair put buffers at the SRAM data pins, and the incremental
# route that followed stopped with GRT-0232 (r10). Hold is repaired on the
# clock tree and, where extraction still shows a miss, by the routed ECO.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- slew, load and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- setup
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- guides for the changed nets
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
