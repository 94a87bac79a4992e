# ======================================================================
# func.sdc  Functional mode constraints of Mummichog-EQ
# ======================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- test controls
# The flow leaves scan_en and test_mode free (EQ_TEST_PINS_FREE) so that
# shift paths get hold repair. Sign-off reads this file without it.
if {![info exists ::env(EQ_TEST_PINS_FREE)]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: reset synchronizer in use
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------- drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set west_outputs  [get_ports s_axis_tready]
set other_outputs [get_ports {m_axis_* status_* scan_out[*] mbist_done mbist_fail}]
set_load 0.010 $west_outputs
set_load 0.025 $other_outputs

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- SRAM outputs
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which
# no load meets. These pins are held to 64 fF instead.
set_max_capacitance 0.064 [get_pins {u_buf.u_bank_*.u_macro/A_DOUT[*] u_cstore.u_sram.u_macro/A_DOUT[*]}]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: sample and configuration stream
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$outside -max 3.5 $west_inputs
set_input_delay  {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 3.5 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# east: LLR stream
set east_inputs  [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$outside -max 4.35 $east_inputs
set_input_delay  {*}$outside -min 0.0  $east_inputs
set_output_delay {*}$outside -max 4.35 $east_outputs
set_output_delay {*}$outside -min 0.0  $east_outputs

# north: reset, scan, test, memory test and status
set north_inputs  [get_ports {rst_n scan_en test_mode scan_in[*] mbist_start}]
set north_outputs [get_ports {status_* scan_out[*] mbist_done mbist_fail}]
set_input_delay  {*}$outside -max 4.35 $north_inputs
set_input_delay  {*}$outside -min 0.0  $north_inputs
set_output_delay {*}$outside -max 4.35 $north_outputs
set_output_delay {*}$outside -min 0.0  $north_outputs

# ---------------------------------------------------------------- asynchronous reset
# rst_n is asserted without a clock and released through the two-flop
# synchronizer, so its paths get a plain bound and no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on the asynchronous reset (see above)
set_false_path -hold -from [get_ports rst_n]
