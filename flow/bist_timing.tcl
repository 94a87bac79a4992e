# ======================================================================
# bist_timing.tcl  Worst memory test paths of the routed design
# ======================================================================

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/flow/handoff"}]
set work [file dirname [file dirname [file dirname [file dirname $results]]]]
set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
unset -nocomplain ::env(EQ_TEST_PINS_FREE)

# ---------------------------------------------------------------- corners
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $work/sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $work/sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $results/6_final.odb

foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $handoff/mummichog_eq_$file.spef
  if {![file exists $spef]} {
    puts "BIST-TIMING FAIL: $spef not found"
    exit 1
  }
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- path classes
# Sequencer to collars, collars to the macros' test inputs, macro outputs
# to the compare registers, and the three ports
set sequencer [get_cells -quiet {u_mbist.*}]
set collars   [get_cells -quiet -regexp {u_(buf\.u_bank_[ab][0-2]|cstore\.u_sram)\.(hold|enable|access|write|address|value|checker|masked|read|expect|compare|fail)_q.*}]
set test_pins [get_pins -quiet -regexp {u_(buf\.u_bank_[ab][0-2]|cstore\.u_sram)\.u_macro/A_BIST_.*}]
set macros    [get_cells -quiet -regexp {u_(buf\.u_bank_[ab][0-2]|cstore\.u_sram)\.u_macro}]
set compares  [get_pins -quiet -regexp {u_(buf\.u_bank_[ab][0-2]|cstore\.u_sram)\.compare_q.*/D}]
foreach {name objects} [list sequencer $sequencer collars $collars test_pins $test_pins macros $macros compares $compares] {
  if {[llength $objects] == 0} {
    puts "BIST-TIMING FAIL: no $name found"
    exit 1
  }
}

set classes [list \
  "sequencer to collars" [list -from $sequencer -to $collars] \
  "collars to test inputs" [list -to $test_pins] \
  "read data to compare" [list -from $macros -to $compares] \
  "mbist_start" [list -from [get_ports mbist_start]] \
  "mbist_done, mbist_fail" [list -to [get_ports {mbist_done mbist_fail}]]]

set report [open $results/bist_timing.rpt w]
foreach {label options} $classes {
  foreach {corner check} {slow max fast max slow min fast min} {
    set paths [find_timing_paths {*}$options -path_delay $check -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "BIST-TIMING FAIL: no $check path for $label at $corner"
      exit 1
    }
    set path [lindex $paths 0]
    set line [format "BIST-TIMING %-24s %-4s %-5s slack %7.3f ns  %s -> %s" $label $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
  }
}
close $report

# Worst setup path into the compare registers and worst hold path to a test input
report_checks -from $macros -to $compares -path_delay max -scenes slow -digits 3 > $results/bist_timing_paths.rpt
report_checks -to $test_pins -path_delay min -scenes fast -digits 3 >> $results/bist_timing_paths.rpt
