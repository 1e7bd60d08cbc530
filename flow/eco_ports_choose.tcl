# ============================================================================
# eco_ports_choose.tcl : clk port leaf sizes chosen from the three corners' trials
# ============================================================================
# tclsh flow/eco_ports_choose.tcl SETTINGS SS_TRIALS TT_TRIALS FF_TRIALS SIZES REPORT CHAINS
# Reads the files that flow/eco_ports.tcl wrote in PORT_MODE=trial, one per corner, and writes
# SIZES (leaf and master, tab-separated, for the ECO stage), CHAINS (the scan chain ends to move,
# flow/eco_chains.tcl) and REPORT. A distance after a choice is
# predicted as the reading as routed plus, for each chosen leaf, the change that its trial read at
# that corner: the trials change one leaf each, and the leaves act on each other only through the
# driver that they share, whose load a leaf's size changes a little. The confirm sessions read the
# chosen sizes together. A file that is missing, ends early or disagrees with another corner's on the
# leaves stops the stage.

lassign $argv settings_file ss tt ff sizes_file report_file chains_file
if {[llength $argv] != 7} {
  error "usage: tclsh eco_ports_choose.tcl SETTINGS SS TT FF SIZES REPORT CHAINS"
}
source $settings_file
set corners {SS TT FF}

foreach corner $corners file [list $ss $tt $ff] {
  if {![file exists $file]} {
    error "eco_ports_choose.tcl: no $file"
  }
  set in [open $file]
  set ended 0
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      corner {
        if {[lindex $fields 1] ne $corner || [lindex $fields 3] ne "trial"} {
          error "eco_ports_choose.tcl: $file is not the $corner trial file: $line"
        }
      }
      leaf {
        lassign $fields - leaf master
        set start($leaf) $master
      }
      reg {
        lassign $fields - reg leaf interface distance
        set base($corner,$reg) $distance
        set leaf_of($reg) $leaf
        set interface_of($reg) $interface
      }
      trial {
        lassign $fields - leaf master value
        set slew($corner,$leaf,$master) $value
        set moved($corner,$leaf,$master) {}
        foreach item [lrange $fields 4 end] {
          set at [string last = $item]
          lappend moved($corner,$leaf,$master) [string range $item 0 [expr {$at - 1}]] [string range $item [expr {$at + 1}] end]
        }
      }
      chain {
        lassign $fields - index first fx fy last lx ly
        set chain_end($index,start) $first
        set chain_end($index,end) $last
        set chain_place($index,start) [list $fx $fy]
        set chain_place($index,end) [list $lx $ly]
      }
      cand {
        lassign $fields - index side reg distance x y
        set cand($corner,$reg) $distance
        set cand_place($reg) [list $x $y]
        if {$corner eq "SS"} {
          lappend cands($index,$side) $reg
        }
      }
      end {
        set ended 1
      }
      default {
        error "eco_ports_choose.tcl: unread line in $file: $line"
      }
    }
  }
  close $in
  if {!$ended} {
    error "eco_ports_choose.tcl: $file ends before its end line"
  }
}
set regs [lsort [array names leaf_of]]
foreach corner $corners {
  foreach reg $regs {
    if {![info exists base($corner,$reg)]} {
      error "eco_ports_choose.tcl: $reg has no $corner reading"
    }
  }
}
set leaves [lsort [array names start]]
foreach leaf $leaves {
  set regs_of($leaf) {}
}
foreach reg $regs {
  lappend regs_of($leaf_of($reg)) $reg
}

# Predicted distances for a choice (an array name of leaf -> master)
proc predict {choice_name} {
  upvar $choice_name choice
  global corners regs base start moved
  set result [dict create]
  foreach corner $corners {
    foreach reg $regs {
      dict set result $corner $reg $base($corner,$reg)
    }
    foreach {leaf master} [array get choice] {
      if {$master eq $start($leaf)} continue
      foreach {reg value} $moved($corner,$leaf,$master) {
        dict set result $corner $reg [expr {[dict get $result $corner $reg] + $value - $base($corner,$reg)}]
      }
    }
  }
  return $result
}

# Worst signed distance of a set of registers at a corner
proc worst {distances corner regs} {
  set worst 0.0
  foreach reg $regs {
    set value [dict get $distances $corner $reg]
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

proc worst_of_corners {distances regs} {
  global corners
  set worst 0.0
  foreach corner $corners {
    set worst [expr {max($worst, abs([worst $distances $corner $regs]))}]
  }
  return $worst
}

foreach leaf $leaves {
  set choice($leaf) $start($leaf)
}
set before [predict choice]
set report {}
lappend report "clk port leaves chosen from the trials at SS, TT and FF (flow/eco_ports_choose.tcl)"
lappend report [format "%d port registers on %d leaves; window %.1f ps, slew limit %.1f ps" \
  [llength $regs] [llength $leaves] $eco_port_window $eco_port_slew]
foreach corner $corners {
  lappend report [format "as routed, %s: worst %+.1f ps" $corner [worst $before $corner $regs]]
}

# Leaves furthest first over the three corners; a leaf beyond the window takes the size with the
# lowest worst of the block over the corners, then the lowest worst of its own registers, if no
# corner's worst of the block gets worse and its registers' slew stays within the limit at every
# corner. Two passes, since a choice moves the leaves that share its driver.
for {set pass 1} {$pass <= 2} {incr pass} {
  set now [predict choice]
  set order [lsort -real -decreasing -index 1 [lmap leaf $leaves {list $leaf [worst_of_corners $now $regs_of($leaf)]}]]
  foreach item $order {
    lassign $item leaf distance
    set now [predict choice]
    if {[worst_of_corners $now $regs_of($leaf)] <= $eco_port_window} continue
    set kept $choice($leaf)
    set best [list $kept [worst_of_corners $now $regs] [worst_of_corners $now $regs_of($leaf)]]
    foreach master $eco_port_masters {
      if {$master eq $kept} continue
      if {$master ne $start($leaf)} {
        set fits 1
        foreach corner $corners {
          if {$slew($corner,$leaf,$master) > $eco_port_slew} {
            set fits 0
          }
        }
        if {!$fits} continue
      }
      set choice($leaf) $master
      set trial [predict choice]
      set choice($leaf) $kept
      set worse 0
      foreach corner $corners {
        if {abs([worst $trial $corner $regs]) > abs([worst $now $corner $regs]) + 0.05} {
          set worse 1
        }
      }
      if {$worse} continue
      set block [worst_of_corners $trial $regs]
      set own [worst_of_corners $trial $regs_of($leaf)]
      if {$block < [lindex $best 1] - 0.1 || ($block <= [lindex $best 1] + 0.05 && $own < [lindex $best 2] - 0.5)} {
        set best [list $master $block $own]
      }
    }
    set choice($leaf) [lindex $best 0]
    if {[lindex $best 0] ne $kept} {
      # The three figures are distances without sign: the largest over SS, TT and FF
      lappend report [format "pass %d: %-16s %2d port registers, %5.1f ps worst over corners at %s, %5.1f ps at %s; block %5.1f ps" \
        $pass $leaf [llength $regs_of($leaf)] $distance [string map {_ASAP7_75t {}} $kept] [lindex $best 2] \
        [string map {_ASAP7_75t {}} [lindex $best 0]] [lindex $best 1]]
    }
  }
}

set after [predict choice]

# Scan chain ends (flow/eco_chains.tcl): an end further than the window from the mean at any corner,
# with the sizes chosen, is replaced by the candidate of its chain and side nearest to it on the die
# whose distance lies within eco_chain_window at all three corners.
set moves {}
set routed_regs $regs
foreach key [lsort [array names chain_end]] {
  lassign [split $key ,] index side
  set old $chain_end($key)
  if {![info exists leaf_of($old)]} {
    error "eco_ports_choose.tcl: the $side of chain $index, $old, is not a clk port register"
  }
  set far [worst_of_corners $after [list $old]]
  if {$far <= $eco_port_window} continue
  lassign $chain_place($key) ox oy
  set best ""
  set candidates [expr {[info exists cands($key)] ? $cands($key) : {}}]
  foreach reg $candidates {
    set near 0.0
    foreach corner $corners {
      if {![info exists cand($corner,$reg)]} {
        error "eco_ports_choose.tcl: candidate $reg has no $corner reading"
      }
      set near [expr {max($near, abs($cand($corner,$reg)))}]
    }
    if {$near > $eco_chain_window} continue
    lassign $cand_place($reg) x y
    set span [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $span < [lindex $best 1] - 0.001 || ($span <= [lindex $best 1] + 0.001 && $near < [lindex $best 2])} {
      set best [list $reg $span $near]
    }
  }
  if {$best eq ""} {
    lappend report [format "chain %s %s: %s %.1f ps worst over corners, no candidate of %d within %.1f ps" \
      $index $side $old $far [llength $candidates] $eco_chain_window]
    continue
  }
  lassign $best new span near
  lappend moves [list $index $side $old $new]
  lappend report [format "chain %s %s: %s, %.1f ps worst over corners, replaced by %s, %.1f ps, %.1f um away (%d candidates)" \
    $index $side $old $far $new $near $span [llength $candidates]]
  # The new register takes the old one's place among the port registers.
  set at [lsearch -exact $regs $old]
  set regs [lreplace $regs $at $at $new]
  set interface_of($new) $interface_of($old)
  foreach corner $corners {
    dict set after $corner $new $cand($corner,$new)
  }
}
lappend report "chain ends moved: [llength $moves]"

foreach corner $corners {
  lappend report [format "predicted, %s: worst %+.1f ps" $corner [worst $after $corner $regs]]
}
# As routed: the port registers that the sessions found; predicted: those after the chain moves
foreach corner $corners {
  set routed_by [dict create]
  foreach reg $routed_regs {
    dict lappend routed_by $interface_of($reg) $reg
  }
  set by_interface [dict create]
  foreach reg $regs {
    dict lappend by_interface $interface_of($reg) $reg
  }
  foreach interface [lsort [dict keys $by_interface]] {
    set members [dict get $by_interface $interface]
    lappend report [format "  %s %-12s %3d registers: %+6.1f ps as routed, %+6.1f ps predicted" $corner $interface \
      [llength $members] [worst $before $corner [dict get $routed_by $interface]] [worst $after $corner $members]]
  }
}

set out [open $sizes_file.tmp w]
puts $out "# clk port leaf sizes for the ECO stage, written by flow/eco_ports_choose.tcl"
set changed 0
foreach leaf $leaves {
  if {$choice($leaf) ne $start($leaf)} {
    puts $out "$leaf\t$choice($leaf)\t$start($leaf)"
    incr changed
  }
}
close $out
set out [open $chains_file.tmp w]
puts $out "# scan chain ends for the ECO stage (index, side, old, new), written by flow/eco_ports_choose.tcl"
foreach move $moves {
  puts $out [join $move \t]
}
close $out
lappend report "leaves resized: $changed"
set out [open $report_file w]
puts $out [join $report \n]
close $out
file rename -force $sizes_file.tmp $sizes_file
file rename -force $chains_file.tmp $chains_file
puts [join $report \n]
