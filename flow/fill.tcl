# ============================================================================
# fill.tcl : filler cells, extraction and final views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netnames.tcl]
source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
set report_dir $build_dir/reports

# Fill, the final database and its extraction come before the SDC (flow/routed.tcl).
load_routed 5_3_eco 1 {
  filler_placement $route_fill_cells
  connect_supplies
  check_supplies
  check_placement -verbose

  puts "nets renamed apart from instances: [rename_nets_apart]"

  # The database and DEF are written before extraction, which drops the router's patches.
  save_checkpoint 6_final
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_final.spef

  read_spef -corner slow $build_dir/6_final.spef
  read_spef -corner fast $build_dir/6_final.spef
}

# Setup in the functional mode (with the scan enable free, the enable's own paths read -2.8 ns), hold
# with the scan enable free, which holds both modes' paths.
proc final_timing {} {
  report_clock_skew -setup
  report_clock_skew -hold
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  foreach corner {slow fast} {
    puts [format "setup %-5s worst %8.2f tns %10.2f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]]
  }
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    puts [format "hold  %-5s worst %8.2f tns %10.2f" $corner \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end
  report_checks -scenes fast -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/6_final_timing.txt -quiet final_timing
puts [exec head -30 $report_dir/6_final_timing.txt]
