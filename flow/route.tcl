# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint 5_1_grt 1

set report_dir $build_dir/reports
set_thread_count $route_threads

# Layers come from set_routing_layers (M2 to M7 for signals, M4 to M7 for clocks).
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations: $violations"

save_checkpoint 5_2_route
