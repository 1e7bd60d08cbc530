# ============================================================================
# place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_1_taps
check_constrained

# Synthesis buffers go, so that timing-driven placement buffers for the real wires.
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_checkpoint 3_2_place_gp
