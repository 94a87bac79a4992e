# ======================================================================
# sram_reset_paths.tcl  SRAM inputs reached from rst_n at once
# ======================================================================

# A register cleared straight from rst_n changes between clock edges when
# reset is asserted, so it must not reach any SRAM input through logic.
# Paths are followed through the registers' clear and set arcs, which
# timing normally stops at, with test_mode and scan_en held as in func.
set netlist $::env(EQ_NETLIST)
set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(SRAM_LIB_DIR)
unset -nocomplain ::env(EQ_TEST_PINS_FREE)

if {![file exists $netlist]} {
  puts "SRAM-RESET FAIL: $netlist not found"
  exit 1
}

# ---------------------------------------------------------------- design
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design mummichog_eq
read_sdc constraints/func.sdc
set sta_preset_clear_arcs_enabled 1

# ---------------------------------------------------------------- macro inputs
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 7} {
  puts "SRAM-RESET FAIL: [llength $macros] SRAM macros found, 7 expected"
  exit 1
}
set inputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match */A_CLK [get_full_name $pin]] || [string match */A_BIST_CLK [get_full_name $pin]]} { continue }
    lappend inputs $pin
  }
}
puts "SRAM-RESET [llength $macros] macros, [llength $inputs] input pins"

# ---------------------------------------------------------------- paths from rst_n
set paths [find_timing_paths -from [get_ports rst_n] -to $inputs -path_delay max \
             -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
set reached {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  if {$pin ni $reached} { lappend reached $pin }
}
foreach pin [lrange [lsort $reached] 0 19] {
  puts "SRAM-RESET reached: $pin"
}
if {[llength $reached]} {
  puts "SRAM-RESET FAIL: [llength $reached] SRAM input pins reached from rst_n through a clear or set"
  exit 1
}
puts "SRAM-RESET PASS: no SRAM input pin reached from rst_n through a clear or set"
