# ============================================================================
# eco.tcl : timing ECO on the routed block
# ============================================================================

# Hold, and setup where sizing serves, repaired on the parasitics of the routed wires. Cells that
# repair adds are legalized around the routed ones, and only the nets that changed are routed again.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint 5_2_route 1

set report_dir $build_dir/reports
set block [ord::get_db_block]
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M3 $route_adjust_low
set_global_routing_layer_adjustment M4-M7 $route_adjust_high
global_route -start_incremental
# Nets that repair makes or changes are estimated from placement until they are routed again.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_routed.spef
# Read for each corner: read once, the fast corner's hold came out a few ps off sign-off's.
read_spef -corner slow $build_dir/5_3_routed.spef
read_spef -corner fast $build_dir/5_3_routed.spef

proc eco_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/5_3_eco_before.txt -quiet eco_summary
puts [exec cat $report_dir/5_3_eco_before.txt]

# ----------------------------------------------------------------------------
# Net signatures before repair
# ----------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signature [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signature [$net getName] [net_signature $net]
}
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance first: on run 19's routed wires 14 pins were over the 320 ps slew limit at SS,
# which the stages before routing had met on their estimates. Then setup in the functional mode by
# sizing and swapping only, so that no net is split; then hold in both modes, at both corners, with
# the margin that sign-off needs, without losing setup.
repair_design
if {$eco_setup_sequence ne ""} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_sequence \
    -repair_tns $eco_setup_tns -max_passes $eco_setup_passes -max_iterations $eco_setup_iterations -verbose
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts [format "ECO: %d cells added, %d nets to route again" [expr {[llength [$block getInsts]] - $cells_before}] $changed]

global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations after the ECO: $violations"

# ----------------------------------------------------------------------------
# Timing after the ECO, on the wires as routed
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
read_spef -corner slow $build_dir/5_3_eco.spef
read_spef -corner fast $build_dir/5_3_eco.spef
tee -file $report_dir/5_3_eco_after.txt -quiet eco_summary
puts [exec cat $report_dir/5_3_eco_after.txt]

save_checkpoint 5_3_eco
