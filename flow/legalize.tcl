# ======================================================================
# legalize.tcl  Legal positions before placement repair
# ======================================================================

# Global placement leaves some cells inside the keep-out. Legalizing
# here lets repair_design build its buffer trees from real positions.
detailed_placement
