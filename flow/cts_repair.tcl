# ============================================================================
# cts_repair.tcl : constraints after the tree, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Port budgets follow the built tree, so the constraints are read with propagated clocks.
set ::clock_tree_built 1
load_checkpoint 4_1_tree 1

set report_dir $build_dir/reports
estimate_parasitics -placement


proc tree_summary {} {
  report_clock_latency
  report_clock_skew -setup
  report_clock_skew -hold
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
proc tree_paths {} {
  report_checks -scenes slow -path_delay max -group_path_count 30 -format end
  report_checks -scenes slow -path_delay max -format full_clock_expanded
  report_checks -scenes fast -path_delay min -format full_clock_expanded
}
tee -file $report_dir/4_cts_before_repair.txt tree_summary
tee -file $report_dir/4_cts_before_repair_paths.txt -quiet tree_paths

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Hold is repaired in both modes' paths at both corners, with a margin for extraction.
repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations

detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_macros
check_constrained
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc tree_timing {} {
  tree_summary
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end
  report_checks -scenes fast -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/4_cts_timing.txt -quiet tree_timing
puts [exec head -30 $report_dir/4_cts_timing.txt]

save_checkpoint 4_cts
