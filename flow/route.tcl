# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The router needs no timing views. Left out, they leave more memory to the router's threads (run 17
# peaked at 42.6 GB with them loaded).
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set report_dir $build_dir/reports
set_thread_count $route_threads

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations: $violations"

save_checkpoint 5_2_route
