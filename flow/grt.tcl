# ============================================================================
# grt.tcl : global routing and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint 4_cts 1

set report_dir $build_dir/reports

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

# Only slew and capacitance are repaired here. Hold repair on these parasitics ran for over 50 minutes
# without finishing a pass (run 12), so setup and hold are left to the tree stage and the routed ECO.
# The repaired block is routed again in a session of its own, because incremental routing inside the
# repair stopped with GRT-0229 (an edge usage of 65534).
repair_design

detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_constrained

save_checkpoint 5_1_repair

