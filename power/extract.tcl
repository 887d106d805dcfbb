# ============================================================================
# extract.tcl : typical-corner parasitics of a routed database
# ============================================================================

read_db $::env(EXTRACT_ODB)

# The platform's rules hold one nominal model, which is the typical corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
    error "no routed net in $::env(EXTRACT_ODB)"
}
