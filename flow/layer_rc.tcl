# ============================================================================
# layer_rc.tcl : wire model of the flow, fitted to the sign-off extraction
# ============================================================================

# The platform's model gives Metal5 half the capacitance that the kit's
# OpenRCX rules extract, and vias a tenth of their resistance, so global
# route read long nets at about half their load and repair fell short.
# The values below are the least-squares fit of `make wire-model` on the
# final layout of run c5 (56,006 routed nets, slow corner), with about 10%
# added on both for what the fit averages out, such as the coupling of
# crowded nets.
# Units are kohm/um and pF/um.

set_layer_rc -layer Metal1    -resistance 0.84E-03  -capacitance 1.30E-04
set_layer_rc -layer Metal2    -resistance 0.48E-03  -capacitance 1.77E-04
set_layer_rc -layer Metal3    -resistance 0.48E-03  -capacitance 2.10E-04
set_layer_rc -layer Metal4    -resistance 0.48E-03  -capacitance 1.73E-04
set_layer_rc -layer Metal5    -resistance 0.48E-03  -capacitance 1.94E-04
set_layer_rc -layer TopMetal1 -resistance 0.013E-03 -capacitance 1.05E-04

set_wire_rc -signal -resistance 0.48E-03 -capacitance 1.90E-04
set_wire_rc -clock  -resistance 0.48E-03 -capacitance 1.90E-04

set_layer_rc -via Via1    -resistance 20.0E-03
set_layer_rc -via Via2    -resistance 20.0E-03
set_layer_rc -via Via3    -resistance 20.0E-03
set_layer_rc -via Via4    -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
