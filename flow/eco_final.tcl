# ============================================================================
# eco_final.tcl : final views of the ECO revision
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] netnames.tcl]

# The final database and its extraction come before the SDC (flow/routed.tcl).
load_routed eco_$::env(ECO_LAST) 1 {
  # As in fill.tcl (flow/netnames.tcl). The base's nets are renamed already, so only nets of the
  # rounds can show here.
  puts "nets renamed apart from instances: [rename_nets_apart]"

  save_checkpoint 6_final
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

  read_extracted 6_final
}

proc final_timing {} {
  global raise_period
  puts "clk at $raise_period ps"
  report_clock_skew -setup
  report_clock_skew -hold
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end
  report_checks -scenes fast -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "SLVT share %.2f %%" [slvt_share]]
}
tee -file $report_dir/6_final_timing.txt -quiet final_timing
puts [exec head -30 $report_dir/6_final_timing.txt]
