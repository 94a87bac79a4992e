# mummichog_eq.limits.toml: sign-off limits of the Mummichog-EQ block

kind = "block"
kit  = "ihp-sg13g2"

# planned size is about 32,000 placed cells; the bar is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# asynchronous reset into its synchronizer
max_delay_ns = 8.70

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------- ports, functional mode
# west: sample and configuration stream, carrier recovery adjacent
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# east: LLR stream to the deinterleaver across the die
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 25

# north: status, scan and test ports
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 25

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 25

# ---------------------------------------------------------------- goals
# sustained bursts of 512 symbols with 16 guard cycles: no input stall
[[goal]]
figure = "bench_input_stall_cycles"
max    = 0

# last LLR of a burst within N + 24 cycles of its last symbol
[[goal]]
figure = "bench_tail_latency_cycles"
max    = 24

# outline fixed at RTL freeze (specification, section 9): 52% utilization
# and 1.6:1 over the routed area of the freeze run give a die of about
# 2386 x 1502 um; the band allows for the row and site grid
[[goal]]
figure = "die_area_um2"
min    = 3555000
max    = 3610000
