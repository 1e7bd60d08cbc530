# ============================================================================
# cts.tcl : clock tree of equal levels, and scan order by leaf
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_place 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]
set centre_x [expr {$core_x0 + $core_w / 2}]
set centre_y [expr {$core_y0 + $core_h / 2}]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $tree_macro_clearance}] \
                         [expr {[$box yMin] / double($dbu) - $tree_macro_clearance}] \
                         [expr {[$box xMax] / double($dbu) + $tree_macro_clearance}] \
                         [expr {[$box yMax] / double($dbu) + $tree_macro_clearance}]]
}

# A point inside a macro's keep-out moves to the nearest edge of it, and into the core.
proc free_point {x y} {
  global keepouts core_x0 core_y0 core_w core_h
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
    set best {}
    foreach move $moves {
      lassign $move dx dy
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {$nx < $core_x0 || $nx > $core_x0 + $core_w || $ny < $core_y0 || $ny > $core_y0 + $core_h} continue
      if {$best eq "" || abs($dx) + abs($dy) < [lindex $best 2]} {
        set best [list $nx $ny [expr {abs($dx) + abs($dy)}]]
      }
    }
    return [lrange $best 0 1]
  }
  return [list $x $y]
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_at {inst x y} {
  global dbu
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# A clock buffer at a point, driven from a net, with a net of its own
proc add_buffer {name master x y input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

proc mean_point {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# Groups of at most size items within a half-perimeter of span, by halving along the longer side.
# An item is {object x y}.
proc bisect {items size span} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $items]
  if {$count <= 1 || ($count <= $size && $dx + $dy <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [bisect [lrange $sorted $cut end] $size $span]]
}

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk})} {
      return $iterm
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Registers on port paths, by interface: behind each data input through any logic, and ahead of each
# output through buffers
set interface_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk hclk scan_en} || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set interface [lindex [split $name _\[] 0]
  set front [list [$bterm getNet]]
  set visited [dict create]
  if {[$bterm getIoType] eq "INPUT"} {
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [is_gate $inst]} continue
          if {[$master isSequential]} {
            dict set interface_of $inst $interface
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set front $next
    }
  } else {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set interface_of $inst $interface
        break
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
}
puts "registers on port paths: [dict size $interface_of]"

# The unit and channel gates hang on the clk port; each starts a branch, as does the clk port itself
# for the registers and synthesis gates that run while every channel is idle.
set clk_net  [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set unit_gates {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [is_gate [$iterm getInst]] && [string match *.u_icg [[$iterm getInst] getName]]} {
    lappend unit_gates [$iterm getInst]
  }
}
puts "unit and channel gates: [llength $unit_gates]"

# ----------------------------------------------------------------------------
# Leaves and gate level of one branch
# ----------------------------------------------------------------------------

# Leaf buffers are sized by the registers they drive
proc leaf_master {count} {
  global tree_leaf_buffers
  foreach {limit master} $tree_leaf_buffers {
    if {$count <= $limit} break
  }
  return $master
}

# Returns the branch's gate-level cells, each as {iterm x y}: the input pin of a synthesis gate or of
# a gate-level buffer, placed, to be joined to a region driver, and the synthesis gates that stand at
# the region level. Macro pins on the leaf level come back as leaf buffer inputs.
set counts [dict create leaf 0 gate 0 region 0 htree 0 synthesis 0 macro 0]
proc build_branch {tag net} {
  global block db dbu counts interface_of tree_leaf_size tree_leaf_span tree_gate_size tree_gate_span
  global tree_leaf_buffer tree_gate_buffer tree_synthesis_gate tree_macro_level tree_leaf_buffers

  set groups [dict create]
  set synthesis {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [centre_of $inst] x y
    if {[$master isBlock]} {
      lappend macros [list $iterm $x $y]
    } elseif {[is_gate $inst]} {
      lappend synthesis $inst
    } elseif {[$master isSequential]} {
      set key [expr {[dict exists $interface_of $inst] ? [dict get $interface_of $inst] : "core"}]
      dict lappend groups $key [list $iterm $x $y]
    } else {
      error "clock net [$net getName] drives [[$inst getMaster] getName] [$inst getName]"
    }
    $iterm disconnect
  }

  set level {}
  set upper {}
  set index 0

  # Synthesis gates stand at the centre of their leaves
  foreach gate $synthesis {
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst] || ![[$inst getMaster] isSequential]} {
        error "synthesis gate [$gate getName] drives [[$inst getMaster] getName]"
      }
      lappend sinks [list $iterm {*}[centre_of $inst]]
      $iterm disconnect
    }
    set leaves {}
    foreach cluster [bisect $sinks $tree_leaf_size $tree_leaf_span] {
      lassign [mean_point $cluster] x y
      set inst [odb::dbInst_create $block [$db findMaster [leaf_master [llength $cluster]]] ${tag}_l[incr index]]
      set leaf [odb::dbNet_create $block ${tag}_l$index]
      $leaf setSigType CLOCK
      [$inst findITerm Y] connect $leaf
      place_at $inst $x $y
      foreach item $cluster {
        [lindex $item 0] connect $leaf
      }
      lappend leaves [list [$inst findITerm A] $x $y]
      dict incr counts leaf
    }

    # A gate with more leaves than the gate level's fanout moves up to the region level and drives
    # gate-level buffers, so its registers keep the common depth.
    $gate swapMaster [$db findMaster $tree_synthesis_gate]
    if {[llength $leaves] > $tree_gate_size} {
      set below {}
      foreach cluster [bisect $leaves $tree_gate_size $tree_gate_span] {
        lassign [mean_point $cluster] x y
        set inst [odb::dbInst_create $block [$db findMaster $tree_gate_buffer] ${tag}_g[incr index]]
        [$inst findITerm Y] connect [set net [odb::dbNet_create $block ${tag}_g$index]]
        $net setSigType CLOCK
        place_at $inst $x $y
        foreach item $cluster {
          [lindex $item 0] connect $net
        }
        [$inst findITerm A] connect $gclk
        lappend below [list NULL $x $y]
        dict incr counts gate
      }
      lassign [mean_point $below] x y
      place_at $gate $x $y
      lappend upper [list [$gate findITerm CLK] $x $y]
    } else {
      foreach item $leaves {
        [lindex $item 0] connect $gclk
      }
      lassign [mean_point $leaves] x y
      place_at $gate $x $y
      lappend level [list [$gate findITerm CLK] $x $y]
    }
    dict incr counts synthesis
  }

  # Registers by interface: leaves, then gate-level buffers
  dict for {key sinks} $groups {
    set leaves {}
    foreach cluster [bisect $sinks $tree_leaf_size $tree_leaf_span] {
      lassign [mean_point $cluster] x y
      set inst [odb::dbInst_create $block [$db findMaster [leaf_master [llength $cluster]]] ${tag}_l[incr index]]
      set leaf [odb::dbNet_create $block ${tag}_l$index]
      $leaf setSigType CLOCK
      [$inst findITerm Y] connect $leaf
      place_at $inst $x $y
      foreach item $cluster {
        [lindex $item 0] connect $leaf
      }
      lappend leaves [list [$inst findITerm A] $x $y]
      dict incr counts leaf
    }
    foreach cluster [bisect $leaves $tree_gate_size $tree_gate_span] {
      lassign [mean_point $cluster] x y
      set inst [odb::dbInst_create $block [$db findMaster $tree_gate_buffer] ${tag}_g[incr index]]
      set gate [odb::dbNet_create $block ${tag}_g$index]
      $gate setSigType CLOCK
      [$inst findITerm Y] connect $gate
      place_at $inst $x $y
      foreach item $cluster {
        [lindex $item 0] connect $gate
      }
      lappend level [list [$inst findITerm A] $x $y]
      dict incr counts gate
    }
  }

  # Macro pins: a leaf buffer of their own beside the pin, on a gate-level buffer or straight on the
  # region driver
  foreach item $macros {
    lassign $item iterm x y
    set name [[$iterm getInst] getName]
    foreach {pattern choice} $tree_macro_level {
      if {[string match $pattern $name]} break
    }
    set inst [odb::dbInst_create $block [$db findMaster $tree_leaf_buffer] ${tag}_m[incr index]]
    set leaf [odb::dbNet_create $block ${tag}_m$index]
    $leaf setSigType CLOCK
    [$inst findITerm Y] connect $leaf
    $iterm connect $leaf
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_at $inst [expr {$px - 3.0}] $py
    if {$choice eq "region"} {
      lappend upper [list [$inst findITerm A] $px $py]
    } elseif {$choice eq "gate"} {
      set driver [odb::dbInst_create $block [$db findMaster $tree_gate_buffer] ${tag}_g[incr index]]
      set gate [odb::dbNet_create $block ${tag}_g$index]
      $gate setSigType CLOCK
      [$driver findITerm Y] connect $gate
      [$inst findITerm A] connect $gate
      place_at $driver [expr {$px - 6.0}] $py
      lappend level [list [$driver findITerm A] $px $py]
      dict incr counts gate
    } else {
      lappend level [list [$inst findITerm A] $px $py]
    }
    dict incr counts macro
  }
  return [list $level $upper]
}

# ----------------------------------------------------------------------------
# Regions and H-tree of one branch
# ----------------------------------------------------------------------------

proc region_centre {column row} {
  global core_x0 core_y0 core_w core_h tree_columns tree_rows
  return [list [expr {$core_x0 + ($column + 0.5) * $core_w / $tree_columns}] [expr {$core_y0 + ($row + 0.5) * $core_h / $tree_rows}]]
}

proc region_of {x y} {
  global core_x0 core_y0 core_w core_h tree_columns tree_rows
  set column [expr {min($tree_columns - 1, max(0, int(($x - $core_x0) / ($core_w / $tree_columns))))}]
  set row [expr {min($tree_rows - 1, max(0, int(($y - $core_y0) / ($core_h / $tree_rows))))}]
  return [list $column $row]
}

# Region drivers at the region centres, each for at most the fanout of gate-level cells
proc build_regions {tag level} {
  global core_x0 core_y0 core_w core_h tree_columns tree_rows tree_region_fanout tree_region_buffer block db counts
  set regions [dict create]
  foreach item $level {
    lassign $item iterm x y
    dict lappend regions [region_of $x $y] $item
  }
  # Regions without sinks get a region driver too, so that every node of the H-tree has its full load
  for {set column 0} {$column < $tree_columns} {incr column} {
    for {set row 0} {$row < $tree_rows} {incr row} {
      if {![dict exists $regions [list $column $row]]} {
        dict set regions [list $column $row] {}
      }
    }
  }
  set drivers {}
  dict for {region items} $regions {
    lassign [region_centre {*}$region] x y
    set parts [expr {max(1, int(ceil(double([llength $items]) / $tree_region_fanout)))}]
    set index 0
    set clusters [expr {[llength $items] ? [bisect $items [expr {int(ceil(double([llength $items]) / $parts))}] 1e9] : [list {}]}]
    foreach cluster $clusters {
      set inst [odb::dbInst_create $block [$db findMaster $tree_region_buffer] ${tag}_r[join $region {}]_[incr index]]
      set net [odb::dbNet_create $block [$inst getName]]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      place_at $inst $x $y
      foreach item $cluster {
        [lindex $item 0] connect $net
      }
      lappend drivers [list [$inst findITerm A] {*}$region]
      dict incr counts region
    }
  }
  return $drivers
}

# Each level of the H-tree halves the side with more regions, the columns on a tie, so 4 x 2 regions
# are split in columns twice and then in rows, and the last split joins the region drivers. A node
# stands at the centre of the regions below it, so every region driver is the same wire length from
# the root.
proc build_htree {tag input drivers columns rows} {
  global tree_htree_buffer block db counts
  lassign $columns c0 c1
  lassign $rows r0 r1
  if {$c1 - $c0 >= $r1 - $r0} {
    set middle [expr {($c0 + $c1) / 2}]
    set halves [list [list $c0 $middle] $rows [list $middle $c1] $rows]
  } else {
    set middle [expr {($r0 + $r1) / 2}]
    set halves [list $columns [list $r0 $middle] $columns [list $middle $r1]]
  }
  foreach {half_columns half_rows} $halves {
    lassign $half_columns h0 h1
    lassign $half_rows v0 v1
    set below {}
    foreach item $drivers {
      lassign $item iterm column row
      if {$column >= $h0 && $column < $h1 && $row >= $v0 && $row < $v1} {
        lappend below $item
      }
    }
    if {![llength $below]} continue
    if {$h1 - $h0 == 1 && $v1 - $v0 == 1} {
      foreach item $below {
        [lindex $item 0] connect $input
      }
      continue
    }
    lassign [region_centre [expr {($h0 + $h1 - 1) / 2.0}] [expr {($v0 + $v1 - 1) / 2.0}]] x y
    set net [add_buffer ${tag}_h${h0}${h1}${v0}${v1} $tree_htree_buffer $x $y $input]
    dict incr counts htree
    build_htree $tag $net $below $half_columns $half_rows
  }
}

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

# The port buffer stands at the pin and drives one wire to the root buffer at the centre, where the
# unit and channel gates and the free branch's driver stand side by side.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set port [odb::dbInst_create $block [$db findMaster $tree_port_buffer] clk_port_buffer]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
[$port findITerm Y] connect $trunk
place_at $port [expr {$core_x0 + 2.0}] $pin_y
set middle [add_buffer clk_trunk_repeater $tree_root_buffer [expr {($core_x0 + $centre_x) / 2}] $centre_y $trunk]
set root [add_buffer clk_root $tree_root_buffer [expr {$centre_x - 3.0}] $centre_y $middle]

set free [odb::dbInst_create $block [$db findMaster $tree_free_driver] clk_free]
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
[$free findITerm Y] connect $free_net
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $unit_gates} continue
  $iterm disconnect
  $iterm connect $free_net
}
[$free findITerm A] connect $root
[$port findITerm A] connect $clk_net
place_at $free $centre_x [expr {$centre_y - 1.08 * ([llength $unit_gates] / 2 + 1)}]

# Each gate and the free driver drive only a branch buffer beside them, which drives the H-tree.
set y [expr {$centre_y - 1.08 * ([llength $unit_gates] / 2 + 1)}]
set free_branch [add_buffer clk_free_branch $tree_branch_buffer [expr {$centre_x + 3.0}] $y $free_net]
foreach iterm [$free_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_free_branch"} continue
  $iterm disconnect
  $iterm connect $free_branch
}
set branches [list clk_free $free_branch]
set row 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root
  $gate swapMaster [$db findMaster $tree_unit_gate]
  set y [expr {$centre_y + 1.08 * ($row - [llength $unit_gates] / 2)}]
  place_at $gate $centre_x $y
  set gclk [[$gate findITerm GCLK] getNet]
  set branch [add_buffer clk_b${row}_branch $tree_branch_buffer [expr {$centre_x + 3.0}] $y $gclk]
  # Registers and gates on the unit gate's own net move to the branch buffer's net
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_b${row}_branch"} continue
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branches clk_b$row $branch
  incr row
}

foreach {tag net} $branches {
  lassign [build_branch $tag $net] level upper
  set drivers [build_regions $tag $level]
  foreach item $upper {
    lassign $item iterm x y
    lappend drivers [list $iterm {*}[region_of $x $y]]
  }
  build_htree $tag $net $drivers [list 0 $tree_columns] [list 0 $tree_rows]
}

# ----------------------------------------------------------------------------
# hclk
# ----------------------------------------------------------------------------

# The AHB registers fill one corner, so hclk has the gate level and leaves only, behind its port buffer.
set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set hport [odb::dbInst_create $block [$db findMaster $tree_port_buffer] hclk_port_buffer]
set hroot [odb::dbNet_create $block hclk_root]
$hroot setSigType CLOCK
[$hport findITerm Y] connect $hroot
foreach iterm [$hclk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $hroot
}
[$hport findITerm A] connect $hclk_net
place_at $hport $pin_x [expr {$core_y0 + 2.0}]
foreach item [concat {*}[build_branch hclk_tree $hroot]] {
  [lindex $item 0] connect $hroot
}

puts "tree cells: [dict get $counts htree] H-tree, [dict get $counts region] region, [dict get $counts gate] gate level,\
 [dict get $counts synthesis] synthesis gates, [dict get $counts leaf] leaf, [dict get $counts macro] macro pins"

connect_supplies
detailed_placement
check_placement
set_propagated_clock [all_clocks]

# clk port registers balanced to the clock's mean on global-route parasitics
source [file join $flow_dir port_balance.tcl]
check_placement

# The tree's figures are read on placement estimates, as in earlier runs.
estimate_parasitics -placement

source [file join $flow_dir tree_report.tcl]
source [file join $flow_dir scan_order.tcl]

save_checkpoint 4_1_tree
