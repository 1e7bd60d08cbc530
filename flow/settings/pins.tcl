# ============================================================================
# pins.tcl : pin layers and keep-out
# ============================================================================

set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_edge_keepout     2.0
