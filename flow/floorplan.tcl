# ============================================================================
# floorplan.tcl : outline, rows and tracks from the netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints $root_dir/constraints/cmd_func.sdc
check_constrained

# ----------------------------------------------------------------------------
# Area of the scan-inserted netlist
# ----------------------------------------------------------------------------

# Every flip-flop becomes an SDFH scan flip-flop after placement, so the outline is sized for those.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $floor_scan_flop]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

set cell_area  0
set macro_area 0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx1_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area  [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set core_area   [expr {($cell_area + $macro_area) / $floor_utilization}]
set core_height [expr {sqrt($core_area / $floor_aspect)}]
set core_width  [expr {$core_area / $core_height}]

# Rows come in pairs so the outline keeps VSS at both core edges
set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
set core_width  [expr {$site_width * round($core_width / $site_width)}]

# From RTL freeze the outline is fixed, and the rule above is only reported beside it.
set rule_width  $core_width
set rule_height $core_height
if {[llength $floor_fixed_core]} {
  lassign $floor_fixed_core core_width core_height
}
# The die, which chip integration places, is the 1.6:1 rectangle around the core
lassign $floor_align align_x align_y
if {abs($floor_margin / $align_x - round($floor_margin / $align_x)) > 1e-6} {
  error "margin $floor_margin um is off the $align_x um grid"
}
set die_width   [expr {$core_width + 2 * $floor_margin}]
set margin_y    [expr {$align_y * max(1, round(($die_width / $floor_aspect - $core_height) / (2 * $align_y)))}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $floor_margin $margin_y [expr {$floor_margin + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_parasitic_estimates

set report [open $build_dir/reports/2_1_floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "standard cells, scan" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10d" "flip-flops" $flops]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.1f um2" "die area" [expr {$die_width * $die_height}]]
puts $report [format "%-28s %10.4f %.4f" "aspect, core and die" [expr {$core_width / $core_height}] [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.2f %%" "starting utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10s" "outline" [expr {[llength $floor_fixed_core] ? "fixed at RTL freeze" : "from the rule"}]]
puts $report [format "%-28s %10.3f x %.3f um" "core by the rule" $rule_width $rule_height]
close $report
puts [exec cat $build_dir/reports/2_1_floorplan.txt]

connect_supplies
save_checkpoint 2_1_floorplan
