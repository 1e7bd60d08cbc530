# ============================================================================
# cts.tcl : clock tree, timing and hold repair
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
  -balance_levels \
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

foreach {iterm name} $macro_pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "macro clock net $name is gone after the tree"
  }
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
  # A leaf buffer of its own, fed beside the nearest leaf, keeps the long wire off that leaf's registers.
  set leaf_driver [[net_driver $best] getInst]
  set name [string map {/ _ . _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_buffer] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  move_inst $buffer $px $py
  puts [format "%s/%s fed beside %s, leaf driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
connect_supplies
detailed_placement
check_placement

repair_clock_nets
detailed_placement
check_placement
save_checkpoint 4_1_tree

