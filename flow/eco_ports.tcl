# ============================================================================
# eco_ports.tcl : clk port leaves on the routed wires, one corner per session
# ============================================================================

# Sign-off holds the registers on port paths within 5% of the period of the mean arrival of every
# register of the clock, at every corner, each corner timed in a session of its own. The tree stage
# balances the port leaves on global-route parasitics (port_balance.tcl), and the later stages move
# them: in runs 23 and 24, u_vec_path.u_vec_in.write_address[6] (leaf clk_b13_l11, BUFx2) read +7.0 ps
# from the clock's mean at the tree stage and +40.7 ps at sign-off, against 43.85 ps at 877 ps and
# 42.085 ps at 841.7 ps, with no cell of its clock path changed. Design review T24; the plan's
# section on release 1.1.
#
# This session reads one corner's libraries, the routed database as the ECO stage reads it
# (5_3_eco_named), its SPEF and then the SDC, as sign-off does. It writes a file and saves nothing:
#   PORT_MODE=trial    the distance of each port register from the clock's mean, and for each port
#                      leaf and each size of eco_port_masters the distances that change and the
#                      leaf's worst clock-pin slew, and the distances of the candidates for each
#                      clk chain's ends (flow/eco_chains.tcl); flow/eco_ports_choose.tcl chooses
#                      from the three corners' files
#   PORT_MODE=confirm  the chosen chain ends (5_3_eco_chains.txt) and sizes (5_3_eco_ports.txt)
#                      applied, the port registers found and their distances read again
# Environment: BUILD_DIR, PORT_CORNER (SS, TT or FF), PORT_MODE, PORT_OUT (file written).
# The ECO stage applies the chain ends and sizes after it has recorded masters, places and net
# signatures (flow/eco.tcl), so that the resized leaves are legalized and the changed nets routed
# again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] eco_chains.tcl]
set ::clock_tree_built 1
set_thread_count $eco_port_threads

foreach name {PORT_CORNER PORT_MODE PORT_OUT} {
  if {![info exists ::env($name)]} {
    error "eco_ports.tcl: $name is not set"
  }
}
set corner $::env(PORT_CORNER)
set mode   $::env(PORT_MODE)
if {$corner ni {SS TT FF}} {
  error "eco_ports.tcl: PORT_CORNER is SS, TT or FF, not $corner"
}
if {$mode ni {trial confirm}} {
  error "eco_ports.tcl: PORT_MODE is trial or confirm, not $mode"
}
foreach name {5_3_eco_named.odb 5_3_routed.spef} {
  if {![file exists $build_dir/$name]} {
    error "eco_ports.tcl: no $build_dir/$name"
  }
}

# One corner's libraries, as sign-off loads them for that corner
proc read_timing {} {
  global lib_dir macro_names corner
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach name $macro_names {
    read_liberty $lib_dir/$name.lib
  }
}

load_routed 5_3_eco_named 1 {
  read_spef $build_dir/5_3_routed.spef
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port registers and their leaves
# ----------------------------------------------------------------------------

# Registers on port paths, by interface, traced as the tree stage traces them (flow/cts.tcl), on the
# routed netlist, so that the chains' last registers after restitching are found too. On run 23's
# routed netlist this trace found the same 259 as sign-off.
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

# Arrival of a register's clock pin at this corner, midway between the early and the late arrival
# of its rising edge, as sign-off's SDC helper reads a register's latency: on run 24's database the
# late arrival alone put port_beat[35] at -32.0 ps from the mean at FF, where sign-off read -28.1 ps.
proc eco_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Arrival of each clk register's clock pin, macros aside
proc eco_clk_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set arrivals $inst [eco_arrival $pin]
  }
  return $arrivals
}

# Distances of the port registers from a given mean. A leaf's size moves the mean of some 20,000
# registers by a few thousandths of a ps, so trials keep the session's mean; confirm reads it again.
proc eco_port_distances {ports mean} {
  set distances [dict create]
  foreach inst $ports {
    dict set distances $inst [expr {[eco_arrival [get_pins [$inst getName]/CLK]] - $mean}]
  }
  return $distances
}

proc eco_slew {regs} {
  set slew 0.0
  foreach inst $regs {
    set slew [expr {max($slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  }
  return $slew
}

# A cell's place in um
proc eco_place {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

proc eco_mean {arrivals} {
  set sum 0.0
  foreach value [dict values $arrivals] {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# The clk port registers (ports), their interfaces (interface_of) and their leaves (port_leaves)
proc eco_port_set {block arrivals} {
  global interface_of ports port_leaves
  set interface_of [eco_port_registers $block]
  set ports {}
  dict for {inst interface} $interface_of {
    if {[dict exists $arrivals $inst]} {
      lappend ports $inst
    }
  }
  if {![llength $ports]} {
    error "eco_ports.tcl: no clk port register found"
  }
  set port_leaves [dict create]
  foreach inst $ports {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_ports.tcl: clk port register [$inst getName] has no clock driver"
    }
    dict lappend port_leaves [$driver getInst] $inst
  }
}

set arrivals [eco_clk_arrivals]
eco_port_set $block $arrivals

set out [open $::env(PORT_OUT).tmp w]
proc emit {args} {
  puts $::out [join $args \t]
}
set mean [eco_mean $arrivals]
emit corner $corner mode $mode mean [format %.3f $mean] registers [dict size $arrivals] \
  ports [llength $ports] leaves [dict size $port_leaves]
set distances [eco_port_distances $ports $mean]
dict for {leaf regs} $port_leaves {
  emit leaf [$leaf getName] [[$leaf getMaster] getName] [format %.2f [eco_slew $regs]]
  foreach inst $regs {
    emit reg [$inst getName] [$leaf getName] [dict get $interface_of $inst] [format %.3f [dict get $distances $inst]]
  }
}

if {$mode eq "trial"} {
  # Each size on each port leaf, the others as routed: the distances that moved by more than
  # 0.01 ps (the leaf's own registers and those of leaves that share its driver) and the slew
  set trials 0
  dict for {leaf regs} $port_leaves {
    set start [[$leaf getMaster] getName]
    foreach master $eco_port_masters {
      if {$master eq $start} continue
      replace_cell [get_cells [$leaf getName]] $master
      set trial [eco_port_distances $ports $mean]
      set moved {}
      dict for {inst value} $trial {
        if {abs($value - [dict get $distances $inst]) > 0.01} {
          lappend moved "[$inst getName]=[format %.3f $value]"
        }
      }
      emit trial [$leaf getName] $master [format %.2f [eco_slew $regs]] {*}$moved
      incr trials
    }
    replace_cell [get_cells [$leaf getName]] $start
  }

  # The first and last registers of each clk chain, candidates for its ends (flow/eco_chains.tcl):
  # a chain line with the ends and their places, then a cand line for each candidate with its
  # distance from the mean and its place. Synchronizer first stages, port registers and registers
  # on no clk leaf are left out.
  set candidates 0
  for {set index 0} {$index < [chains_count]} {incr index} {
    if {![chains_is_clk $index]} continue
    lassign [chains_members $block $index] members
    set first [lindex $members 0]
    set last [lindex $members end]
    emit chain $index [$first getName] {*}[eco_place $first] [$last getName] {*}[eco_place $last]
    set count [llength $members]
    set reach [expr {min($eco_chain_candidates, ($count - 2) / 2)}]
    foreach side {start end} range [list [list 1 $reach] [list [expr {$count - 1 - $reach}] [expr {$count - 2}]]] {
      set picked {}
      foreach inst [lrange $members {*}$range] {
        if {[string match *stage1_q* [$inst getName]] || [dict exists $interface_of $inst]
            || ![dict exists $arrivals $inst]} continue
        lappend picked $inst
      }
      set values [eco_port_distances $picked $mean]
      foreach inst $picked {
        emit cand $index $side [$inst getName] [format %.3f [dict get $values $inst]] {*}[eco_place $inst]
        incr candidates
      }
    }
  }
  emit end trials $trials candidates $candidates
} else {
  # The chosen chain ends and sizes applied, and every distance read again with a new mean
  set moved [chains_apply $block $build_dir/5_3_eco_chains.txt]
  set sizes $build_dir/5_3_eco_ports.txt
  if {![file exists $sizes]} {
    error "eco_ports.tcl: no $sizes"
  }
  set applied 0
  set file [open $sizes]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] leaf master
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} {
      error "eco_ports.tcl: $sizes names $leaf, which is not in the database"
    }
    replace_cell [get_cells $leaf] $master
    incr applied
  }
  close $file
  set arrivals [eco_clk_arrivals]
  eco_port_set $block $arrivals
  set mean [eco_mean $arrivals]
  set distances [eco_port_distances $ports $mean]
  emit confirm applied $applied chains $moved mean [format %.3f $mean]
  dict for {leaf regs} $port_leaves {
    emit leaf [$leaf getName] [[$leaf getMaster] getName] [format %.2f [eco_slew $regs]]
    foreach inst $regs {
      emit reg [$inst getName] [$leaf getName] [dict get $interface_of $inst] [format %.3f [dict get $distances $inst]]
    }
  }
  emit end confirmed $applied
}
close $out
file rename -force $::env(PORT_OUT).tmp $::env(PORT_OUT)
puts "eco_ports.tcl: $corner $mode written to $::env(PORT_OUT)"
