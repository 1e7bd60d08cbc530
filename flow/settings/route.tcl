# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

set route_adjust_low    0.25
set route_adjust_high   0.15
set route_congestion_iterations 100
set route_end_iteration 64

# Detailed routing takes twelve cores, pinned by the Makefile, so its result repeats.
set route_threads       12
set route_fill_cells    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                         DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
