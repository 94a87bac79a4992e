# ======================================================================
# check_constraints.tcl  Constraint coverage of the placed design
# ======================================================================

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set work [file dirname [file dirname [file dirname [file dirname $results]]]]
set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
unset -nocomplain ::env(EQ_TEST_PINS_FREE)

set failures 0
foreach mode {func shift} {
  set log $results/check_constraints_$mode.log

  # Each mode in a session of its own, so that its warnings can be read
  # back. Any SDC warning (such as a name that matches nothing) and any
  # check_setup finding fails.
  set script [file join [file dirname $log] check_constraints_$mode.tcl]
  set handle [open $script w]
  puts $handle "read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    puts $handle "read_liberty $work/sram_lib/${sram}_slow_1p08V_125C.lib"
  }
  puts $handle "read_db $odb_file"
  puts $handle "read_sdc $sdc_dir/$mode.sdc"
  puts $handle "check_setup -verbose"
  close $handle
  catch {exec openroad -no_init -no_splash -threads 1 -exit $script >& $log}

  set findings {}
  set handle [open $log]
  while {[gets $handle line] >= 0} {
    if {[regexp {WARNING STA|^Warning|ERROR|Error|unconstrained|unclocked|no clock} $line]} {
      lappend findings $line
    }
  }
  close $handle
  if {[llength $findings]} {
    incr failures
    puts "FAIL  constraints $mode: [llength $findings] findings, first: [lrange $findings 0 4]"
  } else {
    puts "PASS  constraints $mode: no unmatched object, check_setup clean"
  }
}
exit [expr {$failures ? 1 : 0}]
