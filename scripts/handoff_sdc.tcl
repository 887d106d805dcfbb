# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out on the final layout
# ============================================================================

source [file join [file dirname [info script]] handoff_ports.tcl]

set mode_sdc [handoff_file [handoff_setting HANDOFF_MODE_SDC]]
set target   [handoff_setting HANDOFF_TARGET]
set corners  [handoff_setting CORNERS]

# The corners of the flow, so that the port delays count from a register
# chosen as in the flow's own constraints.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [handoff_setting [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner [handoff_file $lib]
    }
}
read_db [handoff_file [handoff_setting HANDOFF_ODB]]
read_parasitics [handoff_setting HANDOFF_SPEF]

set ::clock_tree_built 1
source $mode_sdc
write_sdc -no_timestamp $target
puts "handoff: [file tail $mode_sdc] written to $target"
