# ============================================================================
# handoff_divider.tcl : path divider of the parasitics for a whole session
# ============================================================================

# Sourced by ORFS ahead of the design (PLATFORM_TCL), in the sessions that
# read the parasitics with no hook of their own. The reader finds a name
# that holds a literal slash only with the file's own divider set, so the
# constraints of such a session name no inner pin.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file readable $spef]} {
    puts "HANDOFF ERROR: $spef not found"
    exit 1
}
set channel [open $spef]
set head [read $channel 4096]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    puts "HANDOFF ERROR: $spef has no divider line"
    exit 1
}
sta::set_path_divider $divider
