# ======================================================================
# grt_final.tcl  Last repair round at global route, after the antennas
# ======================================================================

# The flow's antenna step at global route comes after every repair, and it
# and the incremental routes before it reroute nets without regard to
# timing. In r12 the setup slack of the stage fell from +0.02 ns (end of
# the repair rounds of grt_repair.tcl) to -0.376 ns once the antennas were
# mended: one net from the branch-metric logic to u_bmu_fwd.bm_q[20]
# spans 700 um but was rerouted round the congested band above the
# keep-out to 0.546 pF (1.2 ns of wire delay). A last electrical and setup
# round is run here on the final routes, and its changes are routed again.
# Antennas that its buffers bring are mended by the detailed-route stage.
estimate_parasitics -global_routing
report_worst_slack -max
::repair_design_helper
::eq_grt_reroute
::repair_timing_helper_flow -setup -setup_margin $::env(EQ_GRT_FINAL_MARGIN)
::eq_grt_reroute
report_worst_slack -max
report_worst_slack -min
