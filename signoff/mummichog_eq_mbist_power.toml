# ======================================================================
# mummichog_eq_mbist_power.toml  Power and IR drop during a memory test run
# ======================================================================
# The main configuration with the activity of the memory test: the clean
# run that opens +test=mbist_faults, from its first to its last access at
# the macros (make mbist-power, with --only power,ir).

include = ["signoff/mummichog_eq.toml"]
name    = "mummichog_eq_mbist"

[power]
workload = "test=mbist_faults"
from_ns  = "mbist_from_ns"
to_ns    = "mbist_to_ns"
