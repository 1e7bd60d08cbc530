# ============================================================================
# eco_ports.tcl : clk port leaves balanced again on the routed wires
# ============================================================================

# To be sourced by eco.tcl before repair, with the session's routed parasitics loaded; release 1.0
# (run 24) was built without it, and scripts/eco_ports_study.tcl runs it on a routed database
# without saving anything. Sign-off holds the registers on port paths within 5% of the
# period of the mean arrival of every register of the clock, at every corner. The tree stage
# balances the port leaves on global-route parasitics (port_balance.tcl), but the later stages move
# them: on run 23, u_vec_path.u_vec_in.write_address[6] (chain 0's first register, on the leaf
# clk_b13_l11, which the tree stage had sized to BUFx2) read +7.0 ps from the clock's mean at the tree
# stage, +22.3 ps after the tree stage's repair and +16.3 ps after the global-route stage's, all on
# global-route parasitics at SS with no cell of its clock path changed or moved, and +40.7 ps at
# sign-off against a bound of 43.85 ps (42.085 ps for the ECO revision). Read on the routed wires
# in a session like this one it was +41.2 ps. Here each port leaf whose port registers lie further
# from the mean than the window is sized again, on the routed wires, among sizes from BUFx4f up, and
# the ECO stage would route the resized cells' nets again. Design review T24.

# Registers on port paths, by interface, traced as the tree stage traces them (flow/cts.tcl); the
# tree stage traces before the scan chains are stitched again by leaf, so it misses a chain's new
# last register, which is traced here.
proc eco_port_registers {block} {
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
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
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
  return $interface_of
}

# Late arrival at SS of each clk register's clock pin, macros aside
proc eco_clk_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set arrivals $inst [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Each port register's signed distance from the clock's mean, and the worst clock-pin slew of a set
# of registers; the mean is read again each time, since a leaf's size moves it a little
proc eco_port_distances {ports} {
  set arrivals [eco_clk_arrivals]
  set sum 0.0
  foreach value [dict values $arrivals] {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set distances [dict create]
  foreach inst $ports {
    dict set distances $inst [expr {[dict get $arrivals $inst] - $mean}]
  }
  return [list $mean $distances]
}

proc eco_worst {distances {regs {}}} {
  set worst 0.0
  dict for {inst value} $distances {
    if {[llength $regs] && $inst ni $regs} continue
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

proc eco_slew {regs} {
  set slew 0.0
  foreach inst $regs {
    set slew [expr {max($slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  }
  return $slew
}

set eco_port_report {}
set arrivals [eco_clk_arrivals]
set ports {}
dict for {inst interface} [eco_port_registers $block] {
  if {[dict exists $arrivals $inst]} {
    lappend ports $inst
  }
}

# Port leaves with their port registers. Sign-off judges the port registers alone, and on run 23's
# routed netlist this trace found the same 259 as sign-off did.
set port_leaves [dict create]
foreach inst $ports {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "clk port register [$inst getName] has no clock driver"
  }
  dict lappend port_leaves [$driver getInst] $inst
}
lassign [eco_port_distances $ports] mean distances
set first [eco_worst $distances]
lappend eco_port_report [format "port leaves: %d clk port registers on %d leaves, clock mean %.1f ps at SS on the routed wires,\
 worst %+.1f ps" [llength $ports] [dict size $port_leaves] $mean $first]

# Leaves outside the window, furthest first, each try every size of the list and keep the one that
# brings the worst port register of the block, not only their own, nearest the mean: leaves below
# one gate-level buffer share its delay, which a larger leaf's input makes later for all of them.
set order [lsort -real -decreasing -index 1 [lmap {leaf regs} $port_leaves {list $leaf [expr {abs([eco_worst $distances $regs])}]}]]
foreach item $order {
  lassign $item leaf distance
  if {$distance <= $eco_port_window} break
  set regs [dict get $port_leaves $leaf]
  set start [[$leaf getMaster] getName]
  set own_before [eco_worst $distances $regs]
  set best [list $start [eco_worst $distances]]
  foreach master $eco_port_masters {
    if {$master eq $start} continue
    replace_cell [get_cells [$leaf getName]] $master
    lassign [eco_port_distances $ports] trial_mean trial
    set worst [eco_worst $trial]
    if {abs($worst) < abs([lindex $best 1]) - 0.1 && [eco_slew $regs] <= $eco_port_slew} {
      set best [list $master $worst]
    }
  }
  replace_cell [get_cells [$leaf getName]] [lindex $best 0]
  lassign [eco_port_distances $ports] mean distances
  lappend eco_port_report [format "  port leaf %-16s %3d port registers: %+6.1f ps at %s, %+6.1f ps at %s; worst of the block %+6.1f ps" \
    [$leaf getName] [llength $regs] $own_before [string map {_ASAP7_75t {}} $start] [eco_worst $distances $regs] \
    [string map {_ASAP7_75t {}} [lindex $best 0]] [eco_worst $distances]]
}
lappend eco_port_report [format "port leaves: worst clk port register %+.1f ps before, %+.1f ps after" $first [eco_worst $distances]]
foreach line $eco_port_report {
  puts $line
}
