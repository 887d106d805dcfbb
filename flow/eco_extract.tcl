# ============================================================================
# eco_extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patches from the database it runs
# on, so the ECO extracts in this separate session.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
