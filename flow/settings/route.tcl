# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

set route_adjust_low    0.25
set route_adjust_high   0.15
set route_congestion_iterations 100
set route_end_iteration 64

# Twelve router threads peaked above 44 GB and were stopped by the kernel (run 13), so eight are used,
# pinned by the Makefile so that the result repeats.
set route_threads       8
# Decap cells after routing can break spacing to the wires, so rows are filled with plain fillers.
set route_fill_cells    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                         FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Setup repair on global-route parasitics (grt.tcl): every move, with a margin for the detailed
# router's wires
set grt_setup_margin    20.0
set grt_setup_sequence  "unbuffer,vt_swap,sizeup,swap,buffer"
