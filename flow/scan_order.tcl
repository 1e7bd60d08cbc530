# ============================================================================
# scan_order.tcl : scan chains stitched again in leaf order
# ============================================================================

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
