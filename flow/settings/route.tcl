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

# Timing ECO on the routed block (eco.tcl): setup by the moves that keep nets whole, on the worst
# paths and for a bounded number of passes (on run 15's layout, repair of every violating endpoint
# had sized 1,217 cells for 0.5% of the TNS when stopped; on run 17's tree, the worst path alone
# stayed at -120.0 ps through 391 iterations), then hold with the margin that sign-off needs. An
# empty sequence skips setup.
set eco_setup_margin    0.0
set eco_setup_sequence  "vt_swap,sizeup,swap"
set eco_setup_tns       0
set eco_setup_passes    2
set eco_setup_iterations 200
set eco_hold_margin     10.0
