# ======================================================================
# eco.mk  Flow settings of the routed ECO variant
# ======================================================================
# The base flow's settings under FLOW_VARIANT eco: flow/eco.tcl writes
# 6_1_fill.odb and its SDC into this variant's results, and the flow's
# final report and GDS steps run on them.
export FLOW_VARIANT = eco
include flow/config.mk
