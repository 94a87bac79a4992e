# ======================================================================
# shift.sdc  Scan shift mode constraints of Mummichog-EQ
# ======================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- test controls
# scan_en is left free, so that its change before and after a capture
# cycle is timed with the port budget below.
# shift mode: scan drives every reset pin through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The tester loads every output alike in shift
set_load 0.025 [all_outputs]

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

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]
set_input_delay  {*}$outside -max 10.0 $data_inputs
set_input_delay  {*}$outside -min 0.0  $data_inputs
set_output_delay {*}$outside -max 10.0 $data_outputs
set_output_delay {*}$outside -min 0.0  $data_outputs

# ---------------------------------------------------------------- reset
# In shift the synchronizer is bypassed and rst_n is driven by the
# tester like any other scan input, so its recovery and removal checks
# are timed against the shift clock with the port budget above.
