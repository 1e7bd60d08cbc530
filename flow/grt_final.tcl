# ============================================================================
# grt_final.tcl : global routing of the repaired block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint 5_1_repair 1

set report_dir $build_dir/reports

set_global_routing_layer_adjustment M2-M3 $route_adjust_low
set_global_routing_layer_adjustment M4-M7 $route_adjust_high

global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Setup figures are for the functional mode, hold figures for both modes' paths.
proc routed_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
}

proc routed_timing {} {
  report_clock_skew -setup
  report_clock_skew -hold
  routed_summary
  set_case_analysis 0 [get_ports scan_en]
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
  unset_case_analysis [get_ports scan_en]
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end
  report_checks -scenes fast -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/5_1_timing.txt -quiet routed_timing
puts [exec head -30 $report_dir/5_1_timing.txt]

save_checkpoint 5_1_grt
