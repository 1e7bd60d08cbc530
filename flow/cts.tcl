# ============================================================================
# cts.tcl : clock tree, macro branches and scan order
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_place 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

proc move_inst {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Unit and channel gates at the root
# ----------------------------------------------------------------------------

if {$cts_gates_at_root} {
  # The designed gates and the registers that drive their enables hang on one short root net, so each
  # gated subtree starts where the free tree starts and the enable path is timed on the early branch.
  set clk_net [[$block findBTerm clk] getNet]
  set gates {}
  set enables {}
  set inverters {}
  foreach inst [$block getInsts] {
    if {![string match ICGx2* [[$inst getMaster] getName]]} continue
    # Flops have only QN, so the enable reaches the gate through an inverter or buffer.
    set enable [[net_driver [[$inst findITerm ENA] getNet]] getInst]
    set between {}
    while {[regexp {^(INV|BUF)} [[$enable getMaster] getName]]} {
      lappend between $enable
      set enable [[net_driver [[$enable findITerm A] getNet]] getInst]
    }
    if {![[$enable getMaster] isSequential]} {
      error "gate [$inst getName] enable is driven by [[$enable getMaster] getName], not a register"
    }
    if {[[clock_iterm $inst] getNet] ne $clk_net || [[clock_iterm $enable] getNet] ne $clk_net} {
      error "gate [$inst getName] or its enable register is not on the clk port net"
    }
    lappend gates $inst
    lappend enables $enable
    lappend inverters $between
  }
  puts "designed gates: [llength $gates]"

  # Root point at the centroid of the clk sinks
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set root_x [expr {$sum_x / $sinks}]
  set root_y [expr {$sum_y / $sinks}]
  puts [format "clk sinks %d, root point %.1f %.1f um" $sinks [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]

  set root_master   [[ord::get_db] findMaster $cts_root_buffer]
  set branch_master [[ord::get_db] findMaster $cts_branch_buffer]
  set root_buffer   [odb::dbInst_create $block $root_master clk_root_buf]
  set free_buffer   [odb::dbInst_create $block $branch_master clk_free_buf]
  set root_net      [odb::dbNet_create $block clk_root]
  set free_net      [odb::dbNet_create $block clk_free]
  $root_net setSigType CLOCK
  $free_net setSigType CLOCK

  foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $gates || $inst in $enables} {
      $iterm connect $root_net
    } else {
      $iterm connect $free_net
    }
  }
  [$root_buffer findITerm A] connect $clk_net
  [$root_buffer findITerm Y] connect $root_net
  [$free_buffer findITerm A] connect $root_net
  [$free_buffer findITerm Y] connect $free_net

  # Gates in a column right of the root buffers, each with its enable register beside it
  set step [expr {int($cts_gate_spacing * $dbu)}]
  move_inst $root_buffer [expr {$root_x - 4 * $step}] $root_y
  move_inst $free_buffer [expr {$root_x - 4 * $step}] [expr {$root_y + $step}]
  set row 0
  foreach gate $gates enable $enables between $inverters {
    set y [expr {$root_y + ($row - [llength $gates] / 2) * $step}]
    move_inst $gate   $root_x $y
    move_inst $enable [expr {$root_x + 2 * $step}] $y
    foreach inst $between {
      move_inst $inst [expr {$root_x + 8 * $step}] $y
    }
    incr row
  }
  connect_supplies
  detailed_placement
  check_placement
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The builder would give the macros a tree of their own, clocked apart from their flops. Their clock
# pins come off now and join the nearest leaf of their own branch once the tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [expr {[llength $macro_pins] / 2}]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
  -root_buf $cts_branch_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -delay_buffer_derate $cts_delay_buffer_derate \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets below a net: those that reach a register
proc leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set below 1
      continue
    }
    if {[string match ICG* [$master getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$out getNet]]
      }
    }
  }
  if {$below} {
    lappend leaves $net
  }
  return $leaves
}

# Latency measured on the built tree, slow corner, placement estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {inst pin} {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at [$inst getName]/$pin"
  }
  return $value
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set register_arrivals {}
foreach pin [get_pins */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_median [median $register_arrivals]
puts [format "clk register latency median %.1f ps" $register_median]

# ----------------------------------------------------------------------------
# Delay chains trimmed to the median
# ----------------------------------------------------------------------------

# The builder balances each gated subtree against the deepest one with chains of delay buffers.
# In run 15 that left the free registers 60 ps later than the gated ones (median 788 against 721
# and 749 ps in a trial tree) and the chains drew 1.8 mW of the 5.55 mW of idle power. Walking
# down from the root, a delay buffer goes when every register below it stays within the tolerance
# of the median without it.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc earliest_below {net} {
  global earliest_of
  set name [$net getName]
  if {[info exists earliest_of($name)]} {
    return $earliest_of($name)
  }
  set earliest 1e9
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set value [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {[$out getNet] eq "NULL"} continue
      set value [earliest_below [$out getNet]]
    } else {
      continue
    }
    if {$value < $earliest} {
      set earliest $value
    }
  }
  set earliest_of($name) $earliest
  return $earliest
}

set trim_floor [expr {$register_median - ($cts_trim_tolerance eq "" ? 0 : $cts_trim_tolerance)}]
set trim_removed 0
set trim_delay 0.0
proc trim_below {net removed} {
  global trim_floor trim_removed trim_delay delay_of
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} continue
    set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set out_net [$out getNet]
    if {$out_net eq "NULL"} continue
    if {[string match delaybuf* [$inst getName]]} {
      set delay [dict get $delay_of [$inst getName]]
      if {[earliest_below $out_net] - $removed - $delay >= $trim_floor} {
        # The buffer's loads move to its input net, and the buffer and its net go.
        set loads [clock_loads $out_net]
        foreach load $loads {
          $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr trim_removed
        set trim_delay [expr {$trim_delay + $delay}]
        trim_loads $net $loads [expr {$removed + $delay}]
        continue
      }
    }
    trim_below $out_net $removed
  }
}

# Loads that moved up to a net are walked with the delay removed above them.
proc trim_loads {net loads removed} {
  global trim_floor trim_removed trim_delay delay_of
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} continue
    set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {[$out getNet] eq "NULL"} continue
    if {[string match delaybuf* [$inst getName]]} {
      set delay [dict get $delay_of [$inst getName]]
      set out_net [$out getNet]
      if {[earliest_below $out_net] - $removed - $delay >= $trim_floor} {
        set moved [clock_loads $out_net]
        foreach load $moved {
          $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr trim_removed
        set trim_delay [expr {$trim_delay + $delay}]
        trim_loads $net $moved [expr {$removed + $delay}]
        continue
      }
    }
    trim_below [$out getNet] $removed
  }
}

if {$cts_delay_cell ne "" && $cts_trim_tolerance ne ""} {
  # Inside a chain, where a delay buffer drives only the next one, it becomes the smaller delay cell,
  # which gives more delay for less power; the chain's last buffer keeps driving its subtree.
  set delay_master [[ord::get_db] findMaster $cts_delay_cell]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf*_clk [$inst getName]]} continue
    set loads [clock_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] == 1 && [string match delaybuf* [[[lindex $loads 0] getInst] getName]]} {
      $inst swapMaster $delay_master
      incr swapped
    }
  }
  puts "delay buffers inside chains swapped to $cts_delay_cell: $swapped"
  estimate_parasitics -placement
  set register_arrivals {}
  foreach pin [get_pins */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "clk register latency median %.1f ps with the smaller delay cells" [median $register_arrivals]]
}

if {$cts_trim_tolerance ne ""} {
  # Arrivals and delays are all read before the first change.
  set delay_of [dict create]
  foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]]} {
      set name [string map {\\ {}} [$inst getName]]
      dict set delay_of [$inst getName] [expr {[get_property [get_pins $name/Y] arrival_max_rise] - \
                                               [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  set delay_count [dict size $delay_of]
  earliest_below [[$block findBTerm clk] getNet]
  trim_below [[$block findBTerm clk] getNet] 0.0
  puts [format "delay buffers: %d from the builder, %d removed (%.1f ps in all), floor %.1f ps" \
        $delay_count $trim_removed $trim_delay $trim_floor]

  estimate_parasitics -placement
  set register_arrivals {}
  foreach pin [get_pins */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_median [median $register_arrivals]
  puts [format "clk register latency median %.1f ps after trimming" $register_median]
}

# Lead of a macro: the first pattern of the settings that matches its instance name
proc macro_lead {name} {
  global cts_macro_leads
  foreach {pattern lead} $cts_macro_leads {
    if {[string match $pattern $name]} {
      return $lead
    }
  }
  error "no macro lead matches $name"
}

# Each macro clock pin gets a buffer of its own on the ancestor net of its nearest leaf whose
# arrival, plus the buffer and its wire, comes closest to the target. The buffer stands beside that
# net's load on the way to the leaf, so no register net carries the macro's wire.
set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
foreach {iterm name} $macro_pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "macro clock net $name is gone after the tree"
  }
  set macro_target [expr {$register_median - [macro_lead [string map {\\ {}} [[$iterm getInst] getName]]]}]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    set driver [[net_driver $leaf] getInst]
    set dbox [$driver getBBox]
    set distance [expr {abs([$dbox xMin] - $px) + abs([$dbox yMin] - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf below $name for [[$iterm getInst] getName]"
  }

  # Ancestors of the leaf, each with the load on the way down
  set child [[net_driver $best] getInst]
  set choice NULL
  set choice_error 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$child findITerm A]
    if {$input eq "NULL"} break
    set up [$input getNet]
    set cbox [$child getBBox]
    set wire [expr {(abs([$cbox xMin] - $px) + abs([$cbox yMin] - $py)) / double($dbu)}]
    set estimate [expr {[arrival $child A] + $cts_macro_buffer_delay + $cts_macro_wire_delay * $wire}]
    set error_ps [expr {abs($estimate - $macro_target)}]
    if {$choice eq "NULL" || $error_ps < $choice_error} {
      set choice [list $up $child $estimate $wire]
      set choice_error $error_ps
    }
    if {[$up getName] eq $name} break
    set driver [net_driver $up]
    if {$driver eq "NULL"} break
    set child [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF)} [[$child getMaster] getName]]} break
  }
  if {$choice eq "NULL"} {
    error "no tap for [[$iterm getInst] getName]"
  }
  lassign $choice up child estimate wire

  set label [string map {/ _ . _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$label]
  set macro_net [odb::dbNet_create $block clknet_macro_$label]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $up
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  lassign [$child getLocation] cx cy
  move_inst $buffer $cx $cy
  puts [format "%s/%s on %s beside %s, %.1f um of wire, estimate %.1f ps, target %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$up getName] [$child getName] $wire $estimate $macro_target]
}

# ----------------------------------------------------------------------------
# Port registers at the mean arrival
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers. Each register on a port path moves to
# the leaf, within reach and behind the same clock gates, whose registers are clocked closest to that mean.
proc gate_signature {net} {
  global gate_signature_of
  set name [$net getName]
  if {[info exists gate_signature_of($name)]} {
    return $gate_signature_of($name)
  }
  set signature {}
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set signature [linsert [gate_signature [[$inst findITerm CLK] getNet]] end [$inst getName]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set signature [gate_signature [[$inst findITerm A] getNet]]
    } else {
      error "clock net $name is driven by $master"
    }
  }
  set gate_signature_of($name) $signature
  return $signature
}

proc walk_to_register {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $depth > 8} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return $inst
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [walk_to_register [[$inst findITerm A] getNet] [expr {$depth + 1}]]
  }
  return NULL
}

# Arrivals at every register, by clock and by leaf
set leaf_arrivals [dict create]
set register_clock [dict create]
set register_arrival [dict create]
set clock_mean [dict create]
foreach clock {clk hclk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    dict lappend leaf_arrivals [[$iterm getNet] getName] $arrival
    dict set register_clock $inst $clock
    dict set register_arrival $inst $arrival
    set sum [expr {$sum + $arrival}]
    incr count
  }
  dict set clock_mean $clock [expr {$sum / $count}]
  puts [format "%s: %d registers, mean latency %.1f ps" $clock $count [dict get $clock_mean $clock]]
}
set leaves {}
dict for {leaf values} $leaf_arrivals {
  set net [$block findNet $leaf]
  lassign [[[net_driver $net] getInst] getLocation] x y
  lappend leaves [list $net [median $values] $x $y [gate_signature $net]]
}

# Registers on port paths: behind each input other than the clocks and the scan enable, through any
# logic, and ahead of each output through port buffers
set port_registers [dict create]
set clock_ports {clk hclk scan_en}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
  set visited [dict create]
  set front [list [$bterm getNet]]
  for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $register_clock $inst]} {
          dict set port_registers $inst 1
          continue
        }
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set inst [walk_to_register [$bterm getNet] 0]
  if {$inst ne "NULL" && [dict exists $register_clock $inst]} {
    dict set port_registers $inst 1
  }
}

set reach [expr {$cts_port_reach * $dbu}]
set leaf_offset [dict create]
set moved 0
set port_count 0
foreach inst [dict keys $port_registers] {
  incr port_count
  set clock [dict get $register_clock $inst]
  set mean [dict get $clock_mean $clock]
  set here [dict get $register_arrival $inst]
  if {abs($here - $mean) <= $cts_port_tolerance} continue
  set clock_iterm [$inst findITerm CLK]
  set signature [gate_signature [$clock_iterm getNet]]
  lassign [$inst getLocation] x y
  set best NULL
  set best_error [expr {abs($here - $mean)}]
  foreach leaf $leaves {
    lassign $leaf net median dx dy leaf_signature
    set error_ps [expr {abs($median - $mean)}]
    if {$error_ps >= $best_error} continue
    if {abs($dx - $x) + abs($dy - $y) > $reach} continue
    if {$leaf_signature ne $signature} continue
    set best $net
    set best_median $median
    set best_error $error_ps
  }
  if {$best ne "NULL"} {
    $clock_iterm connect $best
    dict set leaf_offset [$best getName] [expr {$best_median - $mean}]
    incr moved
  }
}
puts "port registers: $port_count, moved to another leaf: $moved"

# Registers still late get a buffer of their own for each leaf, on the ancestor net of that leaf whose
# arrival, with the buffer and its wire, comes closest to the mean. It stands beside that net's load.
set late [dict create]
foreach inst [dict keys $port_registers] {
  set clock [dict get $register_clock $inst]
  set offset [expr {[dict get $register_arrival $inst] - [dict get $clock_mean $clock]}]
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_offset [$leaf getName]]} {
    set offset [dict get $leaf_offset [$leaf getName]]
  }
  if {$offset > $cts_port_tolerance} {
    dict lappend late [$leaf getName] $inst
  }
}
# A leaf's late registers are taken in groups of at most cts_port_group, by place along x, so that
# no buffer drives a whole bank (run 16's first tree put 128 result registers on one BUFx4, +140 ps).
set port_groups [dict create]
dict for {leaf_name registers} $late {
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set groups [expr {($count + $cts_port_group - 1) / $cts_port_group}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group {}
    foreach item [lrange $keyed $first [expr {$first + $size - 1}]] {
      lappend group [lindex $item 2]
    }
    dict lappend port_groups $leaf_name $group
  }
}

set port_buffer_master [[ord::get_db] findMaster $cts_port_buffer]
set tapped 0
set port_buffer_index 0
dict for {leaf_name group_list} $port_groups {
 foreach registers $group_list {
  set leaf [$block findNet $leaf_name]
  set mean [dict get $clock_mean [dict get $register_clock [lindex $registers 0]]]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set gx [expr {$sum_x / [llength $registers]}]
  set gy [expr {$sum_y / [llength $registers]}]
  set driver [net_driver $leaf]
  if {$driver eq "NULL"} continue
  set child [$driver getInst]
  set choice NULL
  set choice_error 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![regexp {^(BUF|INV)} [[$child getMaster] getName]]} break
    set up [[$child findITerm A] getNet]
    lassign [$child getLocation] cx cy
    set wire [expr {(abs($cx - $gx) + abs($cy - $gy)) / double($dbu)}]
    set estimate [expr {[arrival $child A] + $cts_port_buffer_delay + $cts_macro_wire_delay * $wire}]
    set error_ps [expr {abs($estimate - $mean)}]
    if {$choice eq "NULL" || $error_ps < $choice_error} {
      set choice [list $up $child $estimate $wire]
      set choice_error $error_ps
    }
    set up_driver [net_driver $up]
    if {$up_driver eq "NULL"} break
    set child [$up_driver getInst]
  }
  if {$choice eq "NULL"} continue
  lassign $choice up child estimate wire
  set label [string map {/ _ . _ [ _ ] _ \\ {}} $leaf_name]_$port_buffer_index
  incr port_buffer_index
  set buffer [odb::dbInst_create $block $port_buffer_master clkbuf_port_$label]
  set port_net [odb::dbNet_create $block clknet_port_$label]
  $port_net setSigType CLOCK
  [$buffer findITerm A] connect $up
  [$buffer findITerm Y] connect $port_net
  foreach inst $registers {
    [$inst findITerm CLK] connect $port_net
  }
  lassign [$child getLocation] cx cy
  move_inst $buffer $cx $cy
  incr tapped [llength $registers]
  puts [format "%d port registers of %s on %s beside %s, %.1f um of wire, estimate %.1f ps" [llength $registers] \
        $leaf_name [$up getName] [$child getName] $wire $estimate]
 }
}
puts "port registers on buffers of their own: $tapped"

# A synthesis gate that clocks only port registers, such as the result port's output bank, moves its
# clock pin to the ancestor net that brings its registers' mean to the clock's mean: below the gate
# no tap is early enough (run 16's first trees: the 128 result registers +45 to +66 ps).
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend registers {*}[registers_below $out]
      }
    }
  }
  return $registers
}

proc mean_offset {registers} {
  global register_clock clock_mean
  set sum 0.0
  set count 0
  foreach register $registers {
    if {![dict exists $register_clock $register]} continue
    set clock [dict get $register_clock $register]
    set sum [expr {$sum + [get_property [get_pins [string map {\\ {}} [$register getName]]/CLK] arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count - [dict get $clock_mean $clock]}]
}

estimate_parasitics -placement
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match $synth_clock_gate [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set registers [registers_below $out]
  if {![llength $registers]} continue
  set all_port 1
  foreach register $registers {
    if {![dict exists $port_registers $register]} {
      set all_port 0
      break
    }
  }
  if {!$all_port} continue
  set offset [mean_offset $registers]
  if {$offset eq "" || abs($offset) <= $cts_port_tolerance} continue
  set clock_input [$inst findITerm CLK]
  set tap [$clock_input getNet]
  set want [expr {[arrival $inst CLK] - $offset}]
  set best $tap
  set best_error [expr {abs($offset)}]
  set net $tap
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set up_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$up_inst getMaster] getName]]} break
    set net [[$up_inst findITerm A] getNet]
    set error_ps [expr {abs([arrival $up_inst A] - $want)}]
    if {$error_ps < $best_error} {
      set best $net
      set best_error $error_ps
    }
  }
  if {$best ne $tap} {
    $clock_input connect $best
    incr gates_moved
    puts [format "gate %s of %d port registers: %+.1f ps from the mean on %s, moved to %s" [$inst getName] \
          [llength $registers] $offset [$tap getName] [$best getName]]
  }
}
puts "gates of port registers moved: $gates_moved"

# The estimate misses where a buffer drives a spread group (run 16's first trees: +45 to +54 ps on the
# result port). Measured once the buffers stand, each group late or early by more than the tolerance
# moves its buffer to the ancestor net whose arrival comes closest to its own less the offset.
estimate_parasitics -placement
set retapped 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_port_* [$inst getName]]} continue
  set port_net [[$inst findITerm Y] getNet]
  set sum 0.0
  set count 0
  set clock ""
  foreach iterm [clock_loads $port_net] {
    set register [$iterm getInst]
    if {![dict exists $register_clock $register]} continue
    set clock [dict get $register_clock $register]
    set sum [expr {$sum + [get_property [get_pins [string map {\\ {}} [$register getName]]/CLK] arrival_max_rise]}]
    incr count
  }
  if {!$count} continue
  set offset [expr {$sum / $count - [dict get $clock_mean $clock]}]
  if {abs($offset) <= $cts_port_tolerance} continue
  set tap [[$inst findITerm A] getNet]
  set tap_arrival [arrival $inst A]
  set want [expr {$tap_arrival - $offset}]
  # Candidates: the tap net's ancestors, and the nets that the tap net's buffers drive
  set candidates {}
  set net $tap
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set up_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$up_inst getMaster] getName]]} break
    set net [[$up_inst findITerm A] getNet]
    lappend candidates [list $net [arrival $up_inst A]]
  }
  foreach iterm [clock_loads $tap] {
    set down [$iterm getInst]
    if {$down eq $inst || ![regexp {^(BUF|INV)} [[$down getMaster] getName]]} continue
    set out [[$down findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set name [string map {\\ {}} [$down getName]]
    lappend candidates [list $out [get_property [get_pins $name/Y] arrival_max_rise]]
  }
  set best $tap
  set best_error [expr {abs($offset)}]
  foreach candidate $candidates {
    lassign $candidate net net_arrival
    set error_ps [expr {abs($net_arrival - $want)}]
    if {$error_ps < $best_error} {
      set best $net
      set best_error $error_ps
    }
  }
  if {$best ne $tap} {
    [$inst findITerm A] connect $best
    incr retapped
    puts [format "%s: %+.1f ps from the mean on %s, moved to %s" [$inst getName] $offset [$tap getName] [$best getName]]
  }
}
puts "port buffers moved after measurement: $retapped"

# The macro taps' estimate misses on long wires (run 16: the register file's write clock at 774.7 ps
# against a target of 738.9, vector store channels 0 and 1 at 608 against 689). Measured now, each
# macro buffer off its target by more than the tolerance moves to the ancestor or child net of its
# tap whose arrival is closest to the tap's less the offset.
estimate_parasitics -placement
set macros_moved 0
foreach {iterm name} $macro_pins {
  set macro_name [string map {\\ {}} [[$iterm getInst] getName]]
  set pin [get_pins $macro_name/[[$iterm getMTerm] getName]]
  set target [expr {$register_median - [macro_lead $macro_name]}]
  set offset [expr {[get_property $pin arrival_max_rise] - $target}]
  if {abs($offset) <= $cts_macro_tolerance} continue
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
  set tap [[$buffer findITerm A] getNet]
  set want [expr {[arrival $buffer A] - $offset}]
  set best $tap
  set best_error [expr {abs($offset)}]
  set net $tap
  for {set depth 0} {$depth < 64} {incr depth} {
    set up_driver [net_driver $net]
    if {$up_driver eq "NULL"} break
    set up_inst [$up_driver getInst]
    if {![regexp {^(BUF|INV)} [[$up_inst getMaster] getName]]} break
    set net [[$up_inst findITerm A] getNet]
    set error_ps [expr {abs([arrival $up_inst A] - $want)}]
    if {$error_ps < $best_error} {
      set best $net
      set best_error $error_ps
    }
  }
  foreach load [clock_loads $tap] {
    set down [$load getInst]
    if {$down eq $buffer || ![regexp {^(BUF|INV)} [[$down getMaster] getName]]} continue
    set out [[$down findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set error_ps [expr {abs([get_property [get_pins [string map {\\ {}} [$down getName]]/Y] arrival_max_rise] - $want)}]
    if {$error_ps < $best_error} {
      set best $out
      set best_error $error_ps
    }
  }
  if {$best ne $tap} {
    [$buffer findITerm A] connect $best
    incr macros_moved
    puts [format "%s/%s: %+.1f ps from its target on %s, moved to %s" $macro_name [[$iterm getMTerm] getName] \
          $offset [$tap getName] [$best getName]]
  }
}
puts "macro buffers moved after measurement: $macros_moved"

# ----------------------------------------------------------------------------
# Register clock pins within reach of their driver
# ----------------------------------------------------------------------------

# A leaf whose registers lie far from its driver slews past the limit at the far pins: in run 15, a
# synthesis gate's leaf reached registers 123 um away, at 122 ps at the typical corner. Registers
# beyond the reach move, in groups around the farthest one, to a buffer of their own at the group's
# centre, fed from the same net. Port registers keep the arrival chosen above.
set split_master [[ord::get_db] findMaster $cts_split_buffer]
set split_reach  [expr {$cts_split_reach * $dbu}]
set split_group  [expr {$cts_split_group * $dbu}]
set split_nets 0
set split_buffers 0
set split_registers 0
set split_worst 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match clknet_port_* [$net getName]]} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $port_registers $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $split_worst} {
      set split_worst $distance
    }
    if {$distance > $split_reach} {
      lappend far [list $distance $iterm $x $y]
    }
  }
  if {![llength $far]} continue
  incr split_nets
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] distance iterm fx fy
    set group {}
    set rest {}
    foreach item $far {
      lassign $item distance iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= $split_group} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 2]}]
      set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set label [string map {/ _ . _ [ _ ] _ \\ {}} [$net getName]]_$split_buffers
    set buffer [odb::dbInst_create $block $split_master clkbuf_reach_$label]
    set reach_net [odb::dbNet_create $block clknet_reach_$label]
    $reach_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $reach_net
    foreach item $group {
      [lindex $item 1] connect $reach_net
    }
    move_inst $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr split_buffers
    incr split_registers [llength $group]
  }
}
puts [format "register clock pins beyond %.0f um of their driver: %d on %d nets, now on %d buffers of their own (farthest was %.1f um)" \
      $cts_split_reach $split_registers $split_nets $split_buffers [expr {$split_worst / double($dbu)}]]

connect_supplies
detailed_placement
check_placement

estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement

# Latency after the macro branches, for the stage log
estimate_parasitics -placement
set register_arrivals {}
foreach pin [get_pins */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "clk register latency median %.1f ps after the macro branches" [median $register_arrivals]]

# Latency by the number of clock gates above a register, for the stage log
proc gates_above {net} {
  set count 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr count
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $count
}
set by_gates [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  dict lappend by_gates [gates_above [$iterm getNet]] [get_property $pin arrival_max_rise]
}
foreach gates [lsort -integer [dict keys $by_gates]] {
  set values [lsort -real [dict get $by_gates $gates]]
  puts [format "clk registers behind %d gates: %d, latency min %.1f, median %.1f, max %.1f ps" $gates [llength $values] \
        [lindex $values 0] [median $values] [lindex $values end]]
}
foreach {iterm name} $macro_pins {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  puts [format "macro clock %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set clock_period(clk)  [get_property [get_clocks clk] period]
set clock_period(hclk) [get_property [get_clocks hclk] period]
foreach clock {clk hclk} {
  set mean [dict get $clock_mean $clock]
  set within 0
  set budget 0
  set count 0
  set worst 0.0
  foreach inst [dict keys $port_registers] {
    if {[dict get $register_clock $inst] ne $clock} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    incr count
    if {abs($offset) <= $cts_port_tolerance} {
      incr within
    }
    if {abs($offset) <= 0.05 * $clock_period($clock)} {
      incr budget
    } else {
      puts [format "port register %s %+.1f ps from the mean, on %s" [$inst getName] $offset \
            [[[$inst findITerm CLK] getNet] getName]]
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "%s port registers: %d of %d within %.0f ps of the mean, %d within 5%% of the period, worst %+.1f ps" \
        $clock $within $count $cts_port_tolerance $budget $worst]
}

# ----------------------------------------------------------------------------
# Scan chains in leaf order
# ----------------------------------------------------------------------------

# Chains are stitched by location before the tree. Each is stitched again here so that its registers
# follow one another leaf by leaf: a shift step then shares its clock path up to the leaf buffer, and
# only the steps between leaves are left to hold repair. Members and lengths stay as planned.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set members {}
  while {1} {
    set load [scan_load $net]
    if {$load eq "NULL"} {
      error "chain $index breaks after [llength $members] registers at net [$net getName]"
    }
    set inst [$load getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    lappend members $inst
    if {[llength $members] > 100000} {
      error "chain $index does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  # The chain keeps the net of its first scan input, behind any port buffer.
  set start [[[lindex $members 0] findITerm SI] getNet]
  return [list $start $members [$block findInst scan_out_buffer_$index]]
}

# Leaves follow the mean place of their registers in the chain planned by location, so the chain still
# starts next to its scan input and ends next to its scan output.
proc leaf_order {members} {
  set groups [dict create]
  set position [dict create]
  set index 0
  foreach flop $members {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    dict set position $flop $index
    incr index
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  set keyed {}
  dict for {leaf flops} $groups {
    set sum 0
    foreach flop $flops {
      incr sum [dict get $position $flop]
    }
    set key [expr {double($sum) / [llength $flops]}]
    if {$last in $flops} {
      set key [llength $members]
    }
    if {$first in $flops} {
      set key -1
    }
    lappend keyed [list $key $flops]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

proc end_off_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set keep [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $keep]
}

proc leaf_steps {chain} {
  set steps 0
  set previous ""
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr steps
    }
    set previous $leaf
  }
  return $steps
}

set chain_report [open $build_dir/reports/4_1_scan_chains.txt w]
puts $chain_report [format "%-5s %-5s %7s  %-60s %s" chain clock length first last]
set chain_count [expr {$scan_chains_clk + 1}]
set old_scan_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [chain_members $index] start members out_buffer
  set order [end_off_synchronizer [leaf_order $members]]
  puts [format "chain %d: %d registers, leaf changes %d before and %d after" $index [llength $members] \
        [leaf_steps $members] [leaf_steps $order]]

  foreach flop $members {
    lappend old_scan_nets [[[$flop findITerm SI] getNet] getName]
    [$flop findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set previous $start
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous

  set clock [expr {$index == $scan_chain_hclk ? "hclk" : "clk"}]
  puts $chain_report [format "%-5d %-5s %7d  %-60s %s" $index $clock [llength $order] [[lindex $order 0] getName] \
                      [[lindex $order end] getName]]
}
close $chain_report

# Buffers that fed only a scan input before, and their inputs in turn
set removed 0
while {[llength $old_scan_nets]} {
  set net [$block findNet [lindex $old_scan_nets 0]]
  set old_scan_nets [lrange $old_scan_nets 1 end]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend old_scan_nets [$input getName]
  incr removed
}
puts "buffers left without a load by the new stitching: $removed"

save_checkpoint 4_1_tree

