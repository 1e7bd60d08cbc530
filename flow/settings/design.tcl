# ============================================================================
# design.tcl : design name and machine
# ============================================================================

set design_top   cmd_top
set design_lanes 2
set threads      [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]
