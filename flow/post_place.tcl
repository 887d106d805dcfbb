# ============================================================================
# post_place.tcl : supply pins of cells added since the grid
# ============================================================================

# The scan_out port buffers are kept from buffer removal until placement
# ends. A dont_touch instance takes no new connection, supplies included.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_out_buf_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Buffers from repair and the scan lockup latch and its tie were created
# after the grid was built, so their supply pins are joined here.
global_connect
