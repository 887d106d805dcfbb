# ============================================================================
# post_place.tcl : supply pins of cells added since the grid
# ============================================================================

# Buffers from repair and the scan lockup latch and its tie were created
# after the grid was built, so their supply pins are joined here.
global_connect
