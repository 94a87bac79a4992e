# ======================================================================
# mummichog_eq_extra.toml  Block sign-off with the kit's extra rule decks
# ======================================================================
# The main configuration with decks.extra_rules on, for one drc run on the
# release GDS (make drc-extra); everything else is as in mummichog_eq.toml.

include = "signoff/mummichog_eq.limits.toml"
design  = "design.json"
name    = "mummichog_eq_extra"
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
[decks]
extra_rules = true

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

