# ============================================================================
# eco_round.tcl : moves of one timing ECO round at the raised clock
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set round $::env(ECO_ROUND)
set moves $::env(ECO_MOVES)

# The registers move swaps registers to their SLVT twins on the routed wires of the round before, so
# it comes first, ahead of the incremental global route, which would route a swapped register's nets
# again, its clock net among them; a hold move follows it in the same round (below).
set registers_first [expr {[lindex $moves 0] eq "registers"}]
if {"registers" in [lrange $moves 1 end]} {
  error "the registers move must be the first of its round, not in '$moves'"
}
if {$registers_first && "hold" ni $moves} {
  error "a round with the registers move needs a hold move after it, not '$moves'"
}
proc start_incremental {} {
  global route_adjust_low route_adjust_high round
  set_global_routing_layer_adjustment M2-M3 $route_adjust_low
  set_global_routing_layer_adjustment M4-M7 $route_adjust_high
  global_route -start_incremental
  # Nets that the moves make or change are estimated from placement until they are routed again.
  estimate_parasitics -placement
  read_routed eco_${round}_before
}

# Fillers out and the routed parasitics in before the SDC (flow/routed.tcl)
load_routed eco_[expr {$round - 1}] 1 {
  remove_fillers
  if {$::registers_first} {
    read_routed eco_${::round}_before
  } else {
    start_incremental
  }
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
# Registers to SLVT
# ----------------------------------------------------------------------------

# Every combinational cell on the raised clock's worst paths through u_cadence.s2_d is SLVT and
# sized in the base already, so the vt and size moves leave those paths as they are, and the
# launching register's clock-to-output and the capturing register's setup time are what is left.
# The registers move swaps each RVT or LVT register that starts or ends a setup path under the margin
# in the functional mode at SS to its SLVT twin. The twins have the same footprint and pin shapes
# (the platform's LEFs differ only in the threshold-voltage layers), so every wire stays, and the
# choice is timed on the routed parasitics alone. Their faster clock-to-output takes hold slack from
# the paths that they start, which the round's hold move repairs.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set registers_swapped 0
if {$registers_first} {
  set unrouted_before [unrouted_nets]
  set swaps [dict create]
  set_case_analysis 0 [get_ports scan_en]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $raise_setup_margin] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      if {![regexp {^((SDF|DFF)[A-Za-z0-9]+_ASAP7_75t)_(R|L)$} [get_property $cell ref_name] -> base]} continue
      dict set swaps [get_full_name $cell] ${base}_SL
    }
  }
  unset_case_analysis [get_ports scan_en]
  set file [open $report_dir/eco_${round}_registers.txt w]
  dict for {name master} $swaps {
    set cell [get_cells $name]
    puts $file [list $name [get_property $cell ref_name] $master]
    replace_cell $cell $master
  }
  close $file
  set registers_swapped [dict size $swaps]
  set unrouted_after [unrouted_nets]
  if {$unrouted_after != $unrouted_before} {
    error "register swaps left [expr {$unrouted_after - $unrouted_before}] more nets without wires"
  }
  puts "registers swapped to SLVT: $registers_swapped, each with its wires"
  start_incremental
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Setup repair runs only the endpoint-by-endpoint phase, so that a round makes only its own moves and
# ends after its share of endpoints. It is bounded by endpoints and passes, not by -max_iterations: in
# this OpenROAD, reaching that limit just after an endpoint's last improving pass closes the undo
# journal twice and aborts (seen on the base's 4_cts database with one pass and 50 iterations).
foreach move $moves {
  switch -- $move {
    registers {
      # made above, before the incremental global route
    }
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
puts $summary [format "%-28s %10d" "registers swapped to SLVT" $registers_swapped]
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
