# ======================================================================
# mummichog_eq.toml  Sign-off configuration of the Mummichog-EQ block
# ======================================================================

include = "signoff/mummichog_eq.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mummichog_eq/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
