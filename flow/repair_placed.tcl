# ======================================================================
# repair_placed.tcl  Setup repair on the legal placement
# ======================================================================

# The stock flow repairs setup only after the clock tree. The placed
# design is repaired here already, on legal positions: repair on the
# global placement put cells in the keep-out, and legalization then
# moved them up to 130 um, which cost 0.9 ns.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Repair and port buffering add cells after the grid was built, and the
# stock flow connects their supply pins only later.
global_connect
