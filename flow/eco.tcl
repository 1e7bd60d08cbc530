# ============================================================================
# eco.tcl : timing ECO on the routed block, moves and global routing
# ============================================================================

# Slew, setup where sizing serves, and hold are repaired on the parasitics of the routed wires. Cells
# that repair adds or resizes are legalized around the others, which are locked, and the nets whose
# pins changed or moved are routed again: globally here, in detail by eco_dr.tcl in a session of its
# own without timing views.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] eco_chains.tcl]

set ::clock_tree_built 1
set report_dir $build_dir/reports
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Cells and net signatures before repair
# ----------------------------------------------------------------------------

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Pins with their cell's footprint and place: a resized cell has new pin shapes, so its nets route
# again, while a Vt swap keeps them.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set base [footprint [[$inst getMaster] getName]]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],$base"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_record {block} {
  global signature masters places
  set signature [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signature [$net getName] [net_signature $net]
  }
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}

# ----------------------------------------------------------------------------
# clk port leaves
# ----------------------------------------------------------------------------

# Sizes chosen on the routed wires, one corner per session (flow/eco_ports.sh), applied after the
# record, so that the resized leaves are legalized below with the cells that repair adds and their
# nets are routed again with the others (design review P3). They are applied before the parasitics
# are estimated and the SPEF is read: applied after them, on run 25's first attempt, repair_design
# stopped with EST-0104 (inconsistent parasitics state). Each line gives the leaf, its new master and
# the master that the choice saw, which must still be the leaf's.
proc eco_apply_port_sizes {block} {
  global build_dir port_leaves_resized
  set port_sizes $build_dir/5_3_eco_ports.txt
  if {![file exists $port_sizes]} {
    error "eco.tcl: no $port_sizes (flow/eco_ports.sh)"
  }
  set port_leaves_resized 0
  set file [open $port_sizes]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] leaf master start
    set inst [$block findInst $leaf]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $start} {
      error "eco.tcl: $port_sizes: $leaf is not a $start in this database"
    }
    replace_cell [get_cells $leaf] $master
    puts "clk port leaf $leaf: $start -> $master"
    incr port_leaves_resized
  }
  close $file
}

# ----------------------------------------------------------------------------
# Record, port leaves, parasitics of the routed wires, then the SDC (flow/routed.tcl)
# ----------------------------------------------------------------------------

# extract.tcl saved the routed database with its nets renamed apart as 5_3_eco_named and wrote its
# SPEF in a session of its own, since extraction changes the wires that are routed again below.

load_routed 5_3_eco_named 1 {
  set_global_routing_layer_adjustment M2-M3 $route_adjust_low
  set_global_routing_layer_adjustment M4-M7 $route_adjust_high
  global_route -start_incremental
  # Cells' masters and places and the nets' signatures, then the scan chain ends and the port
  # leaves' sizes (flow/eco_ports.sh chose both)
  eco_record [ord::get_db_block]
  set ::chain_ends_moved [chains_apply [ord::get_db_block] $build_dir/5_3_eco_chains.txt]
  eco_apply_port_sizes [ord::get_db_block]
  # Nets that repair makes or changes are estimated from placement until they are routed again.
  estimate_parasitics -placement
  # Read for each corner: read once, the fast corner's hold came out a few ps off sign-off's.
  read_spef -corner slow $build_dir/5_3_routed.spef
  read_spef -corner fast $build_dir/5_3_routed.spef
}
set block [ord::get_db_block]

proc eco_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns -max
  foreach corner {slow fast} {
    puts [format "setup %-5s worst %8.2f tns %10.2f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]]
  }
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    puts [format "hold  %-5s worst %8.2f tns %10.2f" $corner \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $report_dir/5_3_eco_before.txt -quiet eco_summary
puts [exec cat $report_dir/5_3_eco_before.txt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance first: on run 19's routed wires 14 pins were over the 320 ps slew limit at SS,
# which the stages before routing had met on their estimates. Then setup in the functional mode by
# sizing and swapping only, so that no net is split; then hold in both modes, at both corners, with
# the margin that sign-off needs, without losing setup. Setup repair is bounded by endpoints and
# passes, not by -max_iterations, whose limit can abort this OpenROAD when it falls just after an
# endpoint's last improving pass.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {$eco_setup_sequence ne ""} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_sequence -phases LEGACY \
    -repair_tns $eco_setup_tns -max_passes $eco_setup_passes -verbose
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Every cell that keeps its footprint is LOCKED, so that the placer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[footprint [[$inst getMaster] getName]] ne [footprint [dict get $masters $name]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The chain table of the routed block, for the scan shift check (flow/checks.mk)
chains_write_table $block $report_dir/5_3_scan_chains.txt
puts [exec cat $report_dir/5_3_scan_chains.txt]

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set counts [dict create added 0 resized 0 swapped 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict incr counts added
    continue
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  dict incr counts [expr {[footprint $before] eq [footprint $after] ? "swapped" : "resized"}]
}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}

# The router's pin access of a cell depends on the cells beside it. On run 19's ECO, routing stopped
# with DRT-1231 (u_region_acc.final_sp[2]'s D without an access point) on a register beside new cells,
# so the signal nets of every cell within reach of an added, resized or moved cell route again too.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
set neighbour_nets [dict create]
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $places $name] eq [$inst getLocation]
      && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
    if {![dict exists $rows $y]} continue
    foreach item [dict get $rows $y] {
      lassign $item x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        dict set neighbour_nets [$net getName] 1
      }
    }
  }
}

set changed 0
set beside 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signature $name] || [dict get $signature $name] ne [net_signature $net]} {
    incr changed
  } elseif {[dict exists $neighbour_nets $name]} {
    incr beside
  } elseif {!$eco_reroute_all} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set summary [open $report_dir/5_3_eco_moves.txt w]
puts $summary [format "%-24s %8d" "scan chain ends moved" $chain_ends_moved]
puts $summary [format "%-24s %8d" "port leaves resized" $port_leaves_resized]
dict for {item count} $counts {
  puts $summary [format "%-24s %8d" "cells $item" $count]
}
puts $summary [format "%-24s %8d" "nets changed" $changed]
puts $summary [format "%-24s %8d" "nets beside them" $beside]
puts $summary [format "%-24s %8d" "cells beside them" $neighbours]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $summary [format "%-24s %8s" "nets destroyed" [expr {$eco_reroute_all ? "all" : $changed + $beside}]]
# with the nets of swapped and resized cells, whose wires repair removes
puts $summary [format "%-24s %8d" "nets to route" $unrouted]
close $summary
puts [exec cat $report_dir/5_3_eco_moves.txt]

global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
save_checkpoint 5_3_eco_grt
