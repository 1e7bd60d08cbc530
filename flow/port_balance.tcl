# ============================================================================
# port_balance.tcl : clk port registers balanced to the clock's mean arrival
# ============================================================================

# Sourced by cts.tcl once the tree is built and placed. Sign-off holds the registers on port paths
# within 5% of the period of the mean arrival of every register of the clock, at every corner.
#
# Run 21 showed why the leaves' build alone does not hold them there. Its tree stage, on placement
# estimates, put the clk port registers from 29.9 ps before the mean to 25.0 ps after it; routed, the
# ungated branch's port registers came 18 to 32 ps earlier against the mean than estimated (sign-off:
# vec_tready 53.6 ps before the mean at SS), while the gated branches' came within a few ps of their
# estimate. The ungated branch is lightly loaded and spread over the die, so its delay is mostly wire,
# and its wires route shorter and on other layers than the M5 estimate assumes. Global-route
# parasitics read those wires: on run 21's tree they put vec_tready 43.3 ps before the mean, against
# 29.6 estimated on placement and 53.6 at sign-off.
#
# So the tree is global-routed here and each port leaf is read at the slow corner on global-route
# parasitics. A leaf outside the window is moved towards the target: its gate-level buffer is sized
# where that clocks port leaves only, then the leaf buffer, and where sizing cannot bring an early leaf
# in, a balancing buffer of its own is put ahead of it and sized. Each size is tried on every such cell
# at once and read on fresh global-route parasitics: the timer's own update after a resize lost the
# resized net's routed wire (on run 21's tree it read vec_tready 16 ps early after a change that made
# it 18 ps late), while a fresh estimate on the unchanged routes came within 1 ps of routing again.
# Each round ends with incremental routing of the moved cells. The routes are thrown away: the
# global-route stage clears them and routes again.
#
# The target is the clock's mean plus an offset: on run 21, global-route parasitics put the port
# registers 8.2 ps later against the mean than sign-off's routed figures did on average (from
# -14.9 to +22.7 ps), so the offset centres the routed result.

proc port_clk_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set arrivals $inst [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc port_mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc port_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Mean arrival of a leaf's registers
proc port_leaf_mean {regs} {
  return [port_mean_of [lmap inst $regs {port_arrival $inst}]]
}

# Signed distance from the target of the register furthest from it
proc port_worst {regs target} {
  set worst 0.0
  foreach inst $regs {
    set value [expr {[port_arrival $inst] - $target}]
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

proc port_slew {regs} {
  set worst 0.0
  foreach inst $regs {
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  }
  return $worst
}

# Largest distance of a set of leaves from the target: goals is a list of leaves' registers
proc port_miss {goals target} {
  set miss 0.0
  foreach regs $goals {
    set value [expr {[port_leaf_mean $regs] - $target}]
    if {abs($value) > abs($miss)} {
      set miss $value
    }
  }
  return $miss
}

# Each size is tried on all the cells at once, on fresh global-route parasitics, and each cell keeps
# the one that brings its leaves nearest the target. A size that gives the registers a clock slew over
# the limit is passed over. cells is a dict of cell and goals; returns a dict of cell and remaining miss.
proc port_size {cells target} {
  global tree_port_masters tree_port_slew
  estimate_parasitics -global_routing
  set best [dict create]
  dict for {cell goals} $cells {
    dict set best $cell [list [[$cell getMaster] getName] [port_miss $goals $target]]
  }
  foreach master $tree_port_masters {
    dict for {cell goals} $cells {
      replace_cell [get_cells [$cell getName]] $master
    }
    estimate_parasitics -global_routing
    dict for {cell goals} $cells {
      set miss [port_miss $goals $target]
      if {abs($miss) < abs([lindex [dict get $best $cell] 1]) - 0.1 && [port_slew [concat {*}$goals]] <= $tree_port_slew} {
        dict set best $cell [list $master $miss]
      }
    }
  }
  set result [dict create]
  dict for {cell choice} $best {
    replace_cell [get_cells [$cell getName]] [lindex $choice 0]
    dict set result $cell [lindex $choice 1]
  }
  estimate_parasitics -global_routing
  return $result
}

proc port_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Balancing buffers above a leaf
proc port_depth {leaf} {
  set depth 0
  set cell [port_driver [[$leaf findITerm A] getNet]]
  while {$cell ne "NULL" && [regexp {^clk_(free|b[0-9]+)_p} [$cell getName]]} {
    incr depth
    set cell [port_driver [[$cell findITerm A] getNet]]
  }
  return $depth
}

proc port_chain {leaf} {
  set chain {}
  set cell $leaf
  while {$cell ne "NULL" && [regexp {^clk_(free|b[0-9]+)_[glp]} [$cell getName]]} {
    set chain [linsert $chain 0 "[$cell getName] [string map {_ASAP7_75t {}} [[$cell getMaster] getName]]"]
    set cell [port_driver [[$cell findITerm A] getNet]]
  }
  return [join $chain ", "]
}

set_global_routing_layer_adjustment M2-M3 $route_adjust_low
set_global_routing_layer_adjustment M4-M7 $route_adjust_high

# Port leaves: the buffers that clock port registers of clk, with those registers
set arrivals [port_clk_arrivals]
set port_leaves [dict create]
dict for {inst interface} $interface_of {
  if {![dict exists $arrivals $inst]} continue
  set leaf [port_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL" || ![string match clk_* [$leaf getName]]} {
    error "clk port register [$inst getName] is not on a leaf buffer"
  }
  dict lappend port_leaves $leaf $inst
}

set balance_report {}
set added 0
global_route -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
set initial [dict create]
dict for {leaf regs} $port_leaves {
  dict set initial $leaf [[$leaf getMaster] getName]
}
for {set round 1} {$round <= $tree_port_rounds} {incr round} {
  set mean [port_mean_of [dict values [port_clk_arrivals]]]
  set target [expr {$mean + $tree_port_offset}]
  set distance [dict create]
  dict for {leaf regs} $port_leaves {
    dict set distance $leaf [expr {[port_leaf_mean $regs] - $target}]
  }
  set worst [lsort -real [lmap {leaf regs} $port_leaves {port_worst $regs $mean}]]
  lappend balance_report [format "port balance, round %d: %d clk port registers on %d leaves, clock mean %.1f ps at SS on global-route\
 parasitics, registers from %+.1f to %+.1f ps of it" $round [llength [concat {*}[dict values $port_leaves]]] \
    [dict size $port_leaves] $mean [lindex $worst 0] [lindex $worst end]]
  if {$round == 1} {
    set first $distance
  }
  set out [dict filter $distance script {leaf value} {expr {abs($value) > $tree_port_window}}]
  if {![dict size $out] || $round == $tree_port_rounds} break
  global_route -start_incremental

  # Gate-level buffers that clock port leaves only, for the leaves below them together
  set parents [dict create]
  dict for {leaf regs} $port_leaves {
    set parent [port_driver [[$leaf findITerm A] getNet]]
    if {$parent ne "NULL" && [string match clk_*_g* [$parent getName]]} {
      dict lappend parents $parent $leaf
    }
  }
  set cells [dict create]
  dict for {parent leaves} $parents {
    set loads 0
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set moving [llength [lmap leaf $leaves {if {![dict exists $out $leaf]} continue; set leaf}]]
    if {$loads == [llength $leaves] && $moving} {
      dict set cells $parent [lmap leaf $leaves {dict get $port_leaves $leaf}]
    }
  }
  if {[dict size $cells]} {
    port_size $cells $target
  }

  # Then each leaf outside the window
  set cells [dict create]
  dict for {leaf value} $out {
    dict set cells $leaf [list [dict get $port_leaves $leaf]]
  }
  set misses [port_size $cells $target]

  # An early leaf that sizing cannot bring in gets a balancing buffer ahead of it (another one, up to
  # the depth), and both are sized again.
  set early [dict keys [dict filter $misses script {leaf miss} {
    expr {$miss < -$tree_port_window && [port_depth $leaf] < $tree_port_balance_depth}
  }]]
  if {[llength $early]} {
    set buffers [dict create]
    foreach leaf $early {
      set input [[$leaf findITerm A] getNet]
      set name [regsub {_l([0-9]+)$} [$leaf getName] {_p\1}]_[expr {[port_depth $leaf] + 1}]
      set buffer [odb::dbInst_create $block [$db findMaster $tree_port_balance_buffer] $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$leaf findITerm A] disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$leaf findITerm A] connect $net
      set box [$leaf getBBox]
      place_at $buffer [expr {[$box xMin] / double($dbu) - 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict set buffers $buffer [list [dict get $port_leaves $leaf]]
      incr added
    }
    connect_supplies
    detailed_placement
    global_route -end_incremental -congestion_report_file /dev/null
    global_route -start_incremental
    port_size $buffers $target
    set cells [dict create]
    foreach leaf $early {
      dict set cells $leaf [list [dict get $port_leaves $leaf]]
    }
    port_size $cells $target
  }

  # Sizes change footprints: legalise and route the moved cells again.
  detailed_placement
  global_route -end_incremental -congestion_report_file /dev/null
  estimate_parasitics -global_routing
}

set resized [llength [lmap {leaf master} $initial {if {[[$leaf getMaster] getName] eq $master} continue; set leaf}]]
lappend balance_report [format "port balance: %d balancing buffers added, %d of %d leaf buffers resized" $added $resized [dict size $initial]]
dict for {leaf regs} $port_leaves {
  lappend balance_report [format "  port leaf %-16s %-5s %3d registers, from the target %+6.1f ps in round 1 and %+6.1f ps at the end: %s" \
    [$leaf getName] [dict get $interface_of [lindex $regs 0]] [llength $regs] [dict get $first $leaf] [dict get $distance $leaf] \
    [port_chain $leaf]]
}
foreach line $balance_report {
  puts $line
}
