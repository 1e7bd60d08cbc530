# ============================================================================
# eco_timing.tcl : slack after an ECO round, on its routed wires
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set round $::env(ECO_ROUND)
load_routed eco_$round 1 {read_extracted eco_${round}_after}
set slacks_after [corner_slacks]

set slacks_before [dict create]
set file [open $report_dir/eco_${round}_before.txt]
while {[gets $file line] >= 0} {
  dict set slacks_before [lindex $line 0] [lrange $line 1 end]
}
close $file

set summary [open $report_dir/eco_${round}.txt a]
puts $summary ""
puts $summary [format "%-16s %12s %12s %12s %12s" "ps" "WNS before" "TNS before" "WNS after" "TNS after"]
foreach check {setup_slow setup_fast hold_slow hold_fast} {
  lassign [dict get $slacks_before $check] worst_before total_before
  lassign [dict get $slacks_after $check] worst_after total_after
  puts $summary [format "%-16s %12.1f %12.1f %12.1f %12.1f" $check $worst_before $total_before $worst_after $total_after]
}
close $summary
puts [exec cat $report_dir/eco_${round}.txt]

proc round_timing {} {
  set_case_analysis 0 [get_ports scan_en]
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
  unset_case_analysis [get_ports scan_en]
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end
  report_checks -scenes fast -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/eco_${round}_timing.txt -quiet round_timing
