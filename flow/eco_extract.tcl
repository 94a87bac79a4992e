# ======================================================================
# eco_extract.tcl  Extraction of a routed database for the route-step ECO
# ======================================================================

# Runs in a process of its own, since extract_parasitics drops the
# router's patch wires from the database that it works on.
read_db $::env(EQ_ECO_ODB)
set tech [ord::get_db_tech]

# sign-off's cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EQ_ECO_SPEF)
