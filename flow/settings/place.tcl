# ============================================================================
# place.tcl : global placement and taps
# ============================================================================

set place_density      0.64
set tap_distance       25

# Signals route on M1 to M7, M8 and M9 carry only the grid
set route_signal_layers M2-M7
set route_clock_layers  M4-M7
