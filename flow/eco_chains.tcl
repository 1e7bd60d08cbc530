# ============================================================================
# eco_chains.tcl : scan chain ends chosen again on the routed wires
# ============================================================================

# Each chain's first and last registers are clk port registers (scan_in and scan_out paths), which
# sign-off holds within 5% of the period of the clock's mean arrival. The scan stage chooses them by
# location, before the tree, and the tree stage can bring an early port leaf in with a balancing
# buffer but a late one only by sizing. In run 30 the first register of chain 5,
# u_vec_path.g_lane[1].u_fit_lane.a_diff_over[13] (leaf clk_b12_l142, on a BUFx12f gate-level buffer
# and a BUFx12f leaf), read +44.4 ps from the target at the tree stage and +48.6 ps from the mean at
# sign-off, against 43.85 ps; no size of its leaf brought it nearer than +50.0 ps on the routed wires.
#
# So the ECO stage may take another register of the same chain as its first or last one. The port
# sessions (flow/eco_ports.tcl, PORT_MODE=trial) read, for the first and last eco_chain_candidates
# registers of each clk chain, the distance of the clock pin from the mean at their corner;
# flow/eco_ports_choose.tcl takes, for a chain end that lies further than the leaves' window from the
# mean at any corner, the candidate nearest to that end on the die whose distance is within
# eco_chain_window at all three corners. The candidate's clock path is not touched, so its distance
# stays what the sessions read. The chosen register is moved within its chain: to the front, between
# the scan input and the old first register, or to the back, between the old last register and the
# scan output buffer. Its old neighbours are joined. The chain keeps its members and its length; only
# shift-mode paths change, and the ECO stage's hold repair then reads them with the rest.
#
# The chains are traced as the tree stage traces them (flow/scan_order.tcl): from the net of
# scan_in[i] along scan inputs, through the buffers that repair put on the shift paths, to the
# buffer scan_out_buffer_i.

# The scan input among a net's loads, or behind buffers that the net drives
proc chains_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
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
      set found [chains_scan_load [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# The registers of chain index, first to last, and its scan output buffer
proc chains_members {block index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_chains.tcl: no net on scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set members {}
  while {1} {
    set load [chains_scan_load $net]
    if {$load eq "NULL"} {
      error "eco_chains.tcl: chain $index breaks after [llength $members] registers at net [$net getName]"
    }
    set inst [$load getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      if {[$inst getName] ne "scan_out_buffer_$index"} {
        error "eco_chains.tcl: chain $index ends on [$inst getName]"
      }
      break
    }
    lappend members $inst
    if {[llength $members] > 100000} {
      error "eco_chains.tcl: chain $index does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $members]} {
    error "eco_chains.tcl: chain $index has no register"
  }
  return [list $members [$block findInst scan_out_buffer_$index]]
}

proc chains_count {} {
  global scan_chains_clk
  return [expr {$scan_chains_clk + 1}]
}

proc chains_is_clk {index} {
  global scan_chain_hclk
  return [expr {$index != $scan_chain_hclk}]
}

# Buffers whose output net has lost its last load, and the nets that they leave, back towards the
# register output that fed them. Returns the number of buffers removed.
proc chains_remove_dead {block net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Moves register new to the front (side start) or the back (side end) of chain index, whose first or
# last register must be old. Returns the number of shift-path buffers removed.
proc chains_move {block index side old new} {
  lassign [chains_members $block $index] members out_buffer
  set old_inst [$block findInst $old]
  set new_inst [$block findInst $new]
  if {$old_inst eq "NULL" || $new_inst eq "NULL"} {
    error "eco_chains.tcl: chain $index: $old or $new is not in the database"
  }
  set position [lsearch -exact $members $new_inst]
  set last [expr {[llength $members] - 1}]
  if {$position < 1 || $position >= $last} {
    error "eco_chains.tcl: chain $index: $new is not an inner register of the chain"
  }
  # The new register leaves its place: the register after it takes its scan input's net.
  set after [lindex $members [expr {$position + 1}]]
  set new_si [$new_inst findITerm SI]
  set gap [$new_si getNet]
  set after_si [$after findITerm SI]
  set dropped [$after_si getNet]
  $after_si disconnect
  $after_si connect $gap
  $new_si disconnect
  set new_qn [[$new_inst findITerm QN] getNet]
  if {$side eq "start"} {
    if {[lindex $members 0] ne $old_inst} {
      error "eco_chains.tcl: chain $index starts on [[lindex $members 0] getName], not on $old"
    }
    set old_si [$old_inst findITerm SI]
    set input [$old_si getNet]
    $old_si disconnect
    $new_si connect $input
    $old_si connect $new_qn
  } elseif {$side eq "end"} {
    if {[lindex $members end] ne $old_inst} {
      error "eco_chains.tcl: chain $index ends on [[lindex $members end] getName], not on $old"
    }
    set out_a [$out_buffer findITerm A]
    set output [$out_a getNet]
    $out_a disconnect
    $new_si connect $output
    $out_a connect $new_qn
  } else {
    error "eco_chains.tcl: side is start or end, not $side"
  }
  # Buffers that led from the new register's output to the register after it lead nowhere now.
  set removed 0
  if {$dropped ne $new_qn} {
    set removed [chains_remove_dead $block $dropped]
  }
  lassign [chains_members $block $index] check
  if {[llength $check] != [llength $members]} {
    error "eco_chains.tcl: chain $index has [llength $check] registers after the move, [llength $members] before"
  }
  set expected [expr {$side eq "start" ? [lindex $check 0] : [lindex $check end]}]
  if {$expected ne $new_inst} {
    error "eco_chains.tcl: chain $index: $new is not its $side after the move"
  }
  return $removed
}

# Applies the choices of FILE (index, side, old, new; tab-separated). Returns the moves made.
proc chains_apply {block file} {
  if {![file exists $file]} {
    error "eco_chains.tcl: no $file (flow/eco_ports.sh)"
  }
  set moves 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "eco_chains.tcl: unread line in $file: $line"
    }
    lassign $fields index side old new
    set removed [chains_move $block $index $side $old $new]
    puts "scan chain $index: $side $old -> $new, $removed shift-path buffers removed"
    incr moves
  }
  close $in
  return $moves
}

# The chain table in the scan stage's format, for the scan shift check
proc chains_write_table {block path} {
  set out [open $path.tmp w]
  puts $out [format "%-5s %-5s %7s  %-60s %s" chain clock length first last]
  for {set index 0} {$index < [chains_count]} {incr index} {
    lassign [chains_members $block $index] members
    set clock [expr {[chains_is_clk $index] ? "clk" : "hclk"}]
    puts $out [format "%-5d %-5s %7d  %-60s %s" $index $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  close $out
  file rename -force $path.tmp $path
}
