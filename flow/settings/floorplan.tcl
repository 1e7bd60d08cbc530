# ============================================================================
# floorplan.tcl : outline sizing
# ============================================================================

set floor_utilization  0.53
set floor_aspect       1.6
set floor_margin       4.32
set floor_scan_flop    SDFHx1_ASAP7_75t_R
