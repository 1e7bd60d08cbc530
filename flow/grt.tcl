# ============================================================================
# grt.tcl : global routing and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint 4_cts 1

set report_dir $build_dir/reports

# The tree stage's global routes (port_balance.tcl) stay in the database as guides. A net that the
# global router no longer routes kept them: on run 22 the scan restitching after the port balance left
# 34 buffers without a load, their single-pin nets kept the tree stage's guides, and the detailed
# router stopped with DRT-0222. Every guide is cleared before the block is routed again.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 and M3 carry the pin access, so they keep more room for the detailed router.
set_global_routing_layer_adjustment M2-M3 $route_adjust_low
set_global_routing_layer_adjustment M4-M7 $route_adjust_high

global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing

# Setup figures are for the functional mode, hold figures for both modes' paths.
proc routed_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
}
tee -file $report_dir/5_1_before_repair.txt routed_summary

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance, then setup in the functional mode. Hold repair on these parasitics ran for over
# 50 minutes without finishing a pass (run 12), so hold is left to the tree stage and the routed ECO.
# The repaired block is routed again in a session of its own, because incremental routing inside the
# repair stopped with GRT-0229 (an edge usage of 65534).
#
# Run 20's tree-stage repair, on placement estimates, stopped its first phase after 1,400 iterations
# and left 2,377 endpoints inside its margin; global routing then read -243.9 ps before this repair
# and -159.3 ps, TNS -66.05 ns, after it (run 19: -57.8 and -37.7 ps). Setup repair on these
# parasitics took run 20's global-route database from -159.3 ps to -14.3 ps and TNS -0.10 ns in
# 13 minutes, with the margin below.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -sequence $grt_setup_sequence
unset_case_analysis [get_ports scan_en]
report_worst_slack -max

detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_constrained

save_checkpoint 5_1_repair

