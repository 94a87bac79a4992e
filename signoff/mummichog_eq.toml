# ======================================================================
# mummichog_eq.toml  Sign-off configuration of the Mummichog-EQ block
# ======================================================================

include = "signoff/mummichog_eq.limits.toml"
design  = "design.json"
patience = 4

# The flow's build folder; a trial run in another folder is judged with
# 'signoff run signoff/mummichog_eq.toml -D flow=build/OTHER'.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/mummichog_eq/base/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.gds"

# ---------------------------------------------------------------- decks
# Over 10,000 cells the tool allows the extra IHP rule decks to be left out,
# as a release run does; a full run with them took over three hours here
# (one deck had not ended after 2 h 55 min), so they are left out and the
# tool prints so on every run.
[decks]
extra_rules = false

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/eq_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/eq_sram_models.sv"]

# ---------------------------------------------------------------- macro pins
# The kit's SRAM views give A_DOUT a load limit of 6.4e-14 pF, which no
# cell input meets; the SDC holds these pins to 64 fF instead
[[timing.macro_pin]]
name   = ["u_buf.u_bank_*.u_macro/A_DOUT*", "u_cstore.u_sram.u_macro/A_DOUT*"]
reason = "the kit's 6.4e-14 pF limit on A_DOUT is below any cell input; the SDC sets 64 fF"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the synchronizer so that scan controls every reset pin"

# ---------------------------------------------------------------- hand-off views
# make handoff writes them under $flow/handoff; views/ holds the committed
# copies (make views-refresh)
[[rebuilt]]
committed = "views/*.lef"
built     = "$flow/handoff/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$flow/handoff/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "$flow/handoff/views/*.sdc"

[[rebuilt]]
committed = "views/*.manifest"
built     = "$flow/handoff/views/*.manifest"

# ---------------------------------------------------------------- own checks
# Each own check must fail on a planted fault
[[fault]]
name    = "views_late_setup"
build   = "bash tests/cases/check_views_bad/damage.sh liberty build/flow/handoff/views"
command = "make check-views CHECK_VIEWS_CORNERS=slow_1p08V_125C"
says    = "FAIL  slow_1p08V_125C setup"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/handoff/mummichog_eq.v",
           "$flow/handoff/mummichog_eq_pg.v", "$flow/handoff/mummichog_eq_slow_1p08V_125C.spef"]

[[fault]]
name    = "views_pin_layer"
build   = "bash tests/cases/check_views_bad/damage.sh lef build/flow/handoff/views"
command = "make check-views CHECK_VIEWS_CORNERS=slow_1p08V_125C"
says    = "FAIL  lef_pins"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/handoff/mummichog_eq.v",
           "$flow/handoff/mummichog_eq_pg.v", "$flow/handoff/mummichog_eq_slow_1p08V_125C.spef"]

[[fault]]
name    = "netlist_missing_diode"
build   = "bash tests/cases/check_views_bad/damage.sh diode build/flow/handoff"
command = "make check-views CHECK_VIEWS_CORNERS=slow_1p08V_125C"
says    = "FAIL  netlist_pg"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/handoff/mummichog_eq.v",
           "$flow/handoff/mummichog_eq_pg.v", "$flow/handoff/mummichog_eq_slow_1p08V_125C.spef"]

[[fault]]
name    = "scan_chain_cut"
build   = "bash tests/cases/netlist_sim_bad/cut_chain.sh build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v build/flow/results/ihp-sg13g2/mummichog_eq/base/scan_chains.tsv build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"
command = "make scan-shift"
says    = "SCAN FAIL"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"]

[[fault]]
name    = "resets_tied_off"
build   = "bash tests/cases/netlist_sim_bad/no_reset.sh build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"
command = "make reset-xcheck"
says    = "RESET FAIL"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"]

[[fault]]
name    = "sram_inputs_raw_reset"
build   = "bash tests/cases/sram_reset_bad/raw_reset.sh build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"
command = "make sram-reset"
says    = "SRAM-RESET FAIL"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"]

[[fault]]
name    = "views_scan_flags_swapped"
build   = "bash tests/cases/check_views_bad/damage.sh flags build/flow/handoff/scan_flags.tsv"
command = "make check-views CHECK_VIEWS_CORNERS=slow_1p08V_125C"
says    = "FAIL  scan_flags"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/handoff/mummichog_eq.v",
           "$flow/handoff/mummichog_eq_pg.v", "$flow/handoff/mummichog_eq_slow_1p08V_125C.spef"]

[[fault]]
name    = "mbist_flag_stuck"
build   = "bash tests/cases/netlist_sim_bad/flag_stuck.sh build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v build/flow/results/ihp-sg13g2/mummichog_eq/base/scan_chains.tsv build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"
command = "make mbist-netlist"
says    = "MBIST FAIL"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v"]

# ---------------------------------------------------------------- routed check faults
# Each fault trips its own item of the routed check. The first seven judge
# every item but the clock band, as they did while the band was open
# (run r23); the clock fault judges every item.
[[fault]]
name    = "routed_slice_moved"
build   = "bash tests/cases/check_routed_bad/plant.sh slices"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  slices"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[fault]]
name    = "routed_keepout_wire"
build   = "bash tests/cases/check_routed_bad/plant.sh keepout"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  keepout"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[fault]]
name    = "routed_metal1_wire"
build   = "bash tests/cases/check_routed_bad/plant.sh layers"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  layers"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[fault]]
name    = "routed_topmetal2_straps"
build   = "bash tests/cases/check_routed_bad/plant.sh topmetal2"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  topmetal2"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[fault]]
name    = "routed_diode_missing"
build   = "bash tests/cases/check_routed_bad/plant.sh diode"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  diodes"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[fault]]
name    = "routed_sram_clock_late"
build   = "bash tests/cases/check_routed_bad/plant.sh sram_clock"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  sram_clock"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

# A_BIST_CLK of one SRAM on a leaf net of the register tree, its A_CLK
# left on the early branch
[[fault]]
name    = "routed_sram_bist_clock_tree"
build   = "bash tests/cases/check_routed_bad/plant.sh sram_bist_clock"
command = "make check-routed CHECK_ROUTED_ITEMS='utilization slices keepout layers topmetal2 diodes sram_clock'"
says    = "FAIL  sram_clock"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[fault]]
name    = "routed_clock_late"
build   = "bash tests/cases/check_routed_bad/plant.sh clock"
command = "make check-routed"
says    = "FAIL  clock"
needs   = ["$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb", "$flow/results/ihp-sg13g2/mummichog_eq/base/6_final.spef",
           "$flow/results/ihp-sg13g2/mummichog_eq/base/slice_sites.tsv",
           "$flow/sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
           "$flow/sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]
