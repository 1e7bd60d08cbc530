# ============================================================================
# congestion.tcl : global routing estimate of the placed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_4_resize 1

tee -file $build_dir/reports/3_5_congestion.txt [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/3_5_congestion.rpt]
