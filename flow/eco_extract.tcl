# ============================================================================
# eco_extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patches from the database it runs
# on, so the ECO extracts in this separate session.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Sign-off reads the slow and fast corners with the ground and coupling
# capacitance scaled by 1.12 and 0.88. The factors of adjust_rc count from
# the extracted values.
foreach {corner scale} {SLOW 1.12 FAST 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_EXTRACT_SPEF_$corner)
}
