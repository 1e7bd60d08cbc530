# ============================================================================
# eco_round.tcl : moves of one timing ECO round at the raised clock
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set round $::env(ECO_ROUND)
set moves $::env(ECO_MOVES)
# Fillers out and the routed parasitics in before the SDC (flow/routed.tcl)
load_routed eco_[expr {$round - 1}] 1 {
  remove_fillers
  set_global_routing_layer_adjustment M2-M3 $route_adjust_low
  set_global_routing_layer_adjustment M4-M7 $route_adjust_high
  global_route -start_incremental
  # Nets that the moves make or change are estimated from placement until they are routed again.
  estimate_parasitics -placement
  read_routed eco_${round}_before
}
set block [ord::get_db_block]

set period [get_property [get_clocks clk] period]
if {abs($period - $raise_period) > 0.01} {
  error "clk is timed at $period ps, not at the raised $raise_period ps"
}

# ----------------------------------------------------------------------------
# Clock tree held
# ----------------------------------------------------------------------------

# Clock nets and the buffers that drive them stay as built, so that the tree's cells, places and
# wires are those of the base. Registers and clock gates are kept from resizing by their masters
# alone: a dont_touch register also holds its data and scan pins, and buffering a net with such a
# load stops the session (RSZ-3006 on a scan input in round 2 on run 20).
set clock_nets [sta::find_all_clk_nets]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set clock_nets [lsort -unique $clock_nets]

# The database keeps the flags of the round before.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![$master isSequential]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
set sequential 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      set_dont_use [get_lib_cells */[$master getName]]
      incr sequential
    }
  }
}
puts "clock nets held: [llength $clock_nets], sequential masters kept from resizing: $sequential"

# ----------------------------------------------------------------------------
# State before the moves
# ----------------------------------------------------------------------------

set slacks_before [corner_slacks]

set cells_before [cell_snapshot]
if {$round == 1} {
  write_snapshot $cells_before $build_dir/eco_base_cells.txt
}
set base_cells [read_snapshot $build_dir/eco_base_cells.txt]
set signatures [net_signatures]

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Setup repair runs only the endpoint-by-endpoint phase, so that a round makes only its own moves and
# ends after its share of endpoints. It is bounded by endpoints and passes, not by -max_iterations: in
# this OpenROAD, reaching that limit just after an endpoint's last improving pass closes the undo
# journal twice and aborts (seen on the base's 4_cts database with one pass and 50 iterations).
foreach move $moves {
  switch -- $move {
    vt {
      set_case_analysis 0 [get_ports scan_en]
      repair_timing -setup -setup_margin $raise_setup_margin -sequence $raise_sequence(vt) -phases LEGACY \
        -repair_tns $raise_repair_tns -max_passes $raise_passes -verbose
      unset_case_analysis [get_ports scan_en]
    }
    size {
      set_case_analysis 0 [get_ports scan_en]
      repair_timing -setup -setup_margin $raise_setup_margin -sequence $raise_sequence(size) -phases LEGACY \
        -skip_crit_vt_swap -repair_tns $raise_repair_tns -max_passes $raise_passes -verbose
      unset_case_analysis [get_ports scan_en]
    }
    buffer {
      repair_design -slew_margin $raise_slew_margin -cap_margin $raise_cap_margin
      set_case_analysis 0 [get_ports scan_en]
      repair_timing -setup -setup_margin $raise_setup_margin -sequence $raise_sequence(buffer) -phases LEGACY \
        -skip_crit_vt_swap -repair_tns $raise_repair_tns -max_passes $raise_passes \
        -max_buffer_percent $raise_buffer_pct -verbose
      unset_case_analysis [get_ports scan_en]
    }
    hold {
      repair_timing -hold -hold_margin $raise_hold_margin -max_buffer_percent $raise_buffer_pct -verbose
    }
    default {
      error "unknown ECO move '$move'"
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Every other cell is LOCKED, so that the placer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  set master [[$inst getMaster] getName]
  if {[footprint $master] ne [footprint [lindex [dict get $cells_before $name] 0]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes, threshold voltage and disturbance
# ----------------------------------------------------------------------------

set cells_after [cell_snapshot]
set changes     [cell_changes $cells_before $cells_after]
set since_base  [cell_changes $base_cells $cells_after]
set disturbance [expr {100.0 * ([dict get $since_base added] + [dict get $since_base moved]) / [dict size $base_cells]}]
set slvt_pct    [slvt_share]

# The router's pin access of a cell depends on the cells beside it (DRT-1231 on run 19's ECO stage,
# flow/eco.tcl), so the signal nets of the cells within reach of an added, resized or moved cell route
# again too. Clock nets keep their wires.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
set neighbour_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master x y orient
    if {[list $x $y] eq [$inst getLocation]
        && [footprint $master] eq [footprint [[$inst getMaster] getName]]} continue
  } elseif {![counted_master [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
    if {![dict exists $rows $y]} continue
    foreach item [dict get $rows $y] {
      lassign $item x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        dict set neighbour_nets [$net getName] 1
      }
    }
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]
      && ![dict exists $neighbour_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

set summary [open $report_dir/eco_${round}.txt w]
puts $summary "ECO round $round ($moves) at $raise_period ps"
foreach item {swapped resized added removed moved} {
  puts $summary [format "%-28s %10d %10d" "cells $item (round, all)" [dict get $changes $item] [dict get $since_base $item]]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $summary [format "%-28s %10d" "nets rerouted (changed pins)" $rerouted]
puts $summary [format "%-28s %10d" "nets to route (no wires)" $unrouted]
puts $summary [format "%-28s %10.2f %%" "SLVT share" $slvt_pct]
puts $summary [format "%-28s %10.2f %% of %d base cells" "added and moved" $disturbance [dict size $base_cells]]
close $summary
puts [exec cat $report_dir/eco_${round}.txt]

# Both bounds are checked before routing, which is most of the round's time.
if {$slvt_pct > $repair_slvt_cap_pct} {
  error [format "SLVT share %.2f %% is over the cap of %.1f %%" $slvt_pct $repair_slvt_cap_pct]
}
if {$disturbance > $raise_disturbance_pct} {
  error [format "added and moved cells are %.2f %% of the base, over %.1f %%" $disturbance $raise_disturbance_pct]
}

# ----------------------------------------------------------------------------
# Global routing of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $report_dir/eco_${round}_congestion.rpt

# Slack before the round, for the table that eco_timing.tcl completes
set file [open $report_dir/eco_${round}_before.txt w]
dict for {check slacks} $slacks_before {
  puts $file [list $check {*}$slacks]
}
close $file

save_checkpoint eco_${round}_grt
