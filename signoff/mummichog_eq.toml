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
