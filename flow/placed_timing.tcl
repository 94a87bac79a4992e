# ======================================================================
# placed_timing.tcl  Setup and hold of the placed design, one mode
# ======================================================================

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
set odb_file [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "$results/3_place.odb"}]
set work [file dirname [file dirname [file dirname [file dirname $results]]]]
set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
# The SDC is read as sign-off reads it, with scan_en and test_mode held
unset -nocomplain ::env(EQ_TEST_PINS_FREE)

# ---------------------------------------------------------------- corners
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $work/sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $work/sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $odb_file
source $kit/setRC.tcl

# ---------------------------------------------------------------- mode
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "placed"}]
# After the clock tree the budgets follow its mean arrival
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $results/${stage}_timing_$mode.rpt w]
puts $report "Timing ($stage), mode $mode, $odb_file"
foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
  set tns   [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  set line [format "%-6s %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" \
    $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  puts $report $line
  puts $line
}
close $report

# Worst setup paths at the slow corner, with pins, nets and fanout
set paths "$results/${stage}_timing_${mode}_paths.rpt"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pin slew capacitance fanout net} -digits 3 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow >> $paths
