# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_2_place_gp

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A net with no port and no load goes, with the cells that drive only it, back to the tie.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] != 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# Each scan output gets a net and a port buffer of its own, since the RTL tied all of them low,
# which can leave them on one shared net.
proc port_buffer {port index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]

  # The tie, and any port buffer, that held the port low in the RTL lose their last load here.
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # A net that keeps other loads must not keep the port's name either, or
    # the written netlist joins it to the port again.
    if {[$old getName] eq $port} {
      $old rename "scan_out_tie_$index"
    }
    remove_dead_net $old
  }

  set net [odb::dbNet_create $block scan_chain_out_$index]
  if {$net eq "NULL"} {
    error "net scan_chain_out_$index exists already"
  }
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$buffer findITerm Y] connect $net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# A scan input that drives no buffer gets one beside its pin. Placement repair buffers only the inputs
# whose first register lies far from the pin, which left scan_in[7] without one in run 17.
proc input_buffer {port index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_chain_in_$index]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# A scan input may already drive a port buffer; the chain starts behind it.
proc past_buffers {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [output_net $inst Y]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Clock of each register
# ----------------------------------------------------------------------------

# Walks from a clock pin back through gates and buffers to the clock port.
array set clock_of_net {}
proc clock_port {net} {
  global clock_of_net
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
      set port $clock_of_net($name)
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set port ""
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set port ""
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    set clock_of_net($name) $port
  }
  return $port
}

# ----------------------------------------------------------------------------
# Swap to scan flip-flops
# ----------------------------------------------------------------------------

set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  # Timing-driven placement may have upsized a flip-flop, which keeps its drive strength.
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name  [$inst getName]
  set scan  [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  lassign [$inst getLocation] x y
  $scan setOrient [$inst getOrient]
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $scan rename $name
  lappend flops $scan
}
connect_supplies

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# clk registers are cut into equal vertical stripes, one chain each, and hclk registers form the last chain.
set by_clock [dict create clk {} hclk {}]
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $by_clock $port]} {
    error "register [$flop getName] is clocked from '$port', not from clk or hclk"
  }
  set box [$flop getBBox]
  dict lappend by_clock $port [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of 20 rows, so neighbours in a chain are neighbours on the die.
# Bands run from the north edge down, so each chain ends near its scan_out pin on the south edge.
proc serpentine {registers} {
  global dbu
  set band [expr {20 * 0.27 * $dbu}]
  set keyed {}
  foreach register $registers {
    lassign $register flop x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set clk_registers [lsort -integer -index 1 [dict get $by_clock clk]]
set count [llength $clk_registers]
set chains {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_clk}]
  set last  [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
  lappend chains [serpentine [lrange $clk_registers $first $last]]
}
lappend chains [serpentine [dict get $by_clock hclk]]

# A chain never ends on a synchronizer's first stage, whose output must reach only its second stage.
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

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/3_3_scan_chains.txt w]
puts $report [format "%-5s %-5s %7s  %-60s %s" chain clock length first last]
set index 0
foreach chain $chains {
  set chain [end_off_synchronizer $chain]
  set previous [past_buffers [port_net scan_in\[$index\]]]
  if {[$previous getName] eq "scan_in\[$index\]"} {
    set previous [input_buffer scan_in\[$index\] $index]
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  [port_buffer scan_out\[$index\] $index] connect $previous

  set clock [expr {$index == $scan_chain_hclk ? "hclk" : "clk"}]
  puts $report [format "%-5d %-5s %7d  %-60s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat $build_dir/reports/3_3_scan_chains.txt]

# Buffers and tie cells that drove the scan outputs before
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
      break
    }
  }
}

connect_supplies
check_supplies
save_checkpoint 3_3_scan
