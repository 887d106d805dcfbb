# ============================================================================
# post_cts.tcl : macro clock branch, constraints on the built tree, repair
# ============================================================================

source $::env(RCB_FLOW)/macro_clock.tcl
rcb_clock_macros_early

# The port delays count from the mean arrival of the built tree, so the
# constraints are read again before repair. The flow has unset SDC_FILE here.
set ::clock_tree_built 1
source $::env(RCB_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
