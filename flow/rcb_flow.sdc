# ============================================================================
# rcb_flow.sdc : functional constraints as the flow reads them
# ============================================================================

source $::env(RCB_FLOW)/rcb_func.sdc

# scan_en reaches every flop. The flow leaves it free so that repair builds
# a buffer tree for its 4,600 loads, where a constant net is left alone.
# Sign-off holds it low in func and high in shift.
unset_case_analysis [get_ports scan_en]
