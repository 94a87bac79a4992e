# ======================================================================
# eco_resume.tcl  Route step resumed at its ECO after a router crash
# ======================================================================
# The detailed router can stop with a segmentation fault in pin access
# after the ECO's changes (run r25). The route step saved its routed
# database before the ECO, so the ECO and everything after it in the
# route step run again from there, in a session of their own.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file $env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
