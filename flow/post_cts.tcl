# ============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ============================================================================

# The port delays count from the mean arrival of the built tree, so the
# constraints are read again before repair. The flow has unset SDC_FILE here.
set ::clock_tree_built 1
source $::env(RCB_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
