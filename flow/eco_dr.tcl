# ============================================================================
# eco_dr.tcl : detailed routing of the ECO stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The router needs no timing views, as in route.tcl. In run 19 the ECO stage routed in the session
# that had repaired, with the views loaded: the router reported no violation at 20% of its first
# pass, 3.5 million at its end, broken connectivity on nets it had not been given, and stopped with
# a segmentation fault at 33 GB.
read_db $build_dir/5_3_eco_grt.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set report_dir $build_dir/reports
set_thread_count $route_threads

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations after the ECO: $violations"
if {$violations} {
  save_checkpoint 5_3_eco_unclean
  error "$violations router violations after the ECO, kept in 5_3_eco_unclean.odb"
}
save_checkpoint 5_3_eco
