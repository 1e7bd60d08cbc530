# ============================================================================
# resize.tcl : placement repair, legalization and placed reports
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_3_scan 1

# Synthesis leaves one tie cell for each constant, and repair never buffers a constant net, so each
# load gets a tie cell of its own.
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

estimate_parasitics -placement

set report_dir $build_dir/reports
report_worst_slack -max > $report_dir/3_4_before_repair.txt
report_tns         -max >> $report_dir/3_4_before_repair.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Setup is repaired for the functional mode, where the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

check_supplies
check_macros
check_constrained
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set slvt_pct [expr {100.0 * $slvt / $cells}]

set summary [open $report_dir/3_4_resize.txt w]
puts $summary [format "%-30s %10d" "standard cells" $cells]
puts $summary [format "%-30s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-30s %10.2f %%" "SLVT share" $slvt_pct]
close $summary

proc placed_timing {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end
  report_checks -scenes fast -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/3_4_timing.txt -quiet placed_timing
puts [exec cat $report_dir/3_4_resize.txt]
puts [exec head -12 $report_dir/3_4_timing.txt]

if {$slvt_pct > $repair_slvt_cap_pct} {
  error [format "SLVT share %.1f %% is over the cap of %.1f %%" $slvt_pct $repair_slvt_cap_pct]
}

save_checkpoint 3_4_resize
