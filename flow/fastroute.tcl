# ============================================================================
# fastroute.tcl : routing layers and global-route capacity
# ============================================================================

# TopMetal2 belongs to the chip, so no signal of the block goes above
# TopMetal1.
set_routing_layers -signal Metal2-TopMetal1

# Metal2 carries the macro pins and most cell access, so it is derated most.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
