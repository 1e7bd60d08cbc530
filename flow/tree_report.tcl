# ============================================================================
# tree_report.tcl : latency, balance, leads and enables of the clock tree
# ============================================================================

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Branch of a leaf net by its name, and gates above a register
proc branch_of {net} {
  return [lindex [split [$net getName] _] 0]_[lindex [split [$net getName] _] 1]
}

proc gates_above {inst} {
  set count 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      incr count
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
  }
  return $count
}

set tree_report [open $build_dir/reports/4_1_tree.txt w]
proc say {line} {
  global tree_report
  puts $line
  puts $tree_report $line
}

# The port balance's own figures, on global-route parasitics
if {[info exists balance_report]} {
  foreach line $balance_report {
    say $line
  }
}

# ----------------------------------------------------------------------------
# Latency at the slow corner (late) and the fast corner (early)
# ----------------------------------------------------------------------------

set delay_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf*]]
say "delay buffers: $delay_buffers"

foreach clock {clk hclk} {
  set late [dict create]
  set early [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set late $inst [get_property $pin arrival_max_rise]
    dict set early $inst [get_property $pin arrival_min_rise]
  }
  foreach {corner arrivals} [list SS $late FF $early] {
    set values [dict values $arrivals]
    set middle [median $values]
    set within 0
    foreach value $values {
      if {abs($value - $middle) <= 40.0} {
        incr within
      }
    }
    set sorted [lsort -real $values]
    say [format "%s %s: %d registers, latency min %.1f, median %.1f, mean %.1f, max %.1f ps, %d within 40 ps of the median" \
         $clock $corner [llength $values] [lindex $sorted 0] $middle [mean $values] [lindex $sorted end] $within]
    dict set clock_mean $clock $corner [mean $values]
    dict set clock_median $clock $corner $middle
  }

  # By branch and by the gates above
  set by_branch [dict create]
  set by_gates [dict create]
  dict for {inst value} $late {
    dict lappend by_branch [branch_of [[$inst findITerm CLK] getNet]] $value
    dict lappend by_gates [gates_above $inst] $value
  }
  foreach {title groups} [list branch $by_branch gates $by_gates] {
    foreach key [lsort [dict keys $groups]] {
      set values [lsort -real [dict get $groups $key]]
      say [format "  %s %s %-8s %5d registers, SS latency min %.1f, median %.1f, max %.1f ps" $clock $title $key \
           [llength $values] [lindex $values 0] [median $values] [lindex $values end]]
    }
  }

  # Registers on port paths, by interface, against the mean of every register of the clock
  foreach corner {SS FF} {
    set arrivals [expr {$corner eq "SS" ? $late : $early}]
    set by_interface [dict create]
    dict for {inst interface} $interface_of {
      if {[dict exists $arrivals $inst]} {
        dict lappend by_interface $interface [dict get $arrivals $inst]
      }
    }
    set all_mean [dict get $clock_mean $clock $corner]
    dict for {interface values} $by_interface {
      set sorted [lsort -real $values]
      say [format "  %s %s port registers %-6s %4d, mean %.1f ps, from the clock's mean %+.1f to %+.1f ps" $clock $corner \
           $interface [llength $values] [mean $values] [expr {[lindex $sorted 0] - $all_mean}] [expr {[lindex $sorted end] - $all_mean}]]
    }
  }
}

# Arrival at the output of each level's cells, clk
set by_level [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set level [expr {[string match *.u_icg $name] ? "unit gate" : "synthesis gate"}]
    set pin [get_pins $name/GCLK]
  } elseif {[regexp {^clk_(free|b[0-9]+)_([a-z])} $name -> branch kind]} {
    set level [dict get {b "branch buffer" h "H-tree" r "region" g "gate level" l "leaf" m "macro leaf" p "port balance"} $kind]
    set pin [get_pins $name/Y]
  } elseif {$name in {clk_port_buffer clk_trunk_repeater clk_root clk_free}} {
    set level $name
    set pin [get_pins $name/Y]
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  dict lappend by_level $level $arrival
}
foreach level {clk_port_buffer clk_trunk_repeater clk_root clk_free "unit gate" "branch buffer" H-tree region "synthesis gate" "gate level" "port balance" leaf "macro leaf"} {
  if {![dict exists $by_level $level]} continue
  set values [lsort -real [dict get $by_level $level]]
  say [format "  clk level %-16s %5d cells, SS arrival at the output min %.1f, median %.1f, max %.1f ps" $level \
       [llength $values] [lindex $values 0] [median $values] [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Macro leads and clock-pin slew
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    say [format "  macro %s/%s SS latency %.1f ps, lead %.1f ps on the median" [$inst getName] [[$iterm getMTerm] getName] \
         $arrival [expr {[dict get $clock_median clk SS] - $arrival}]]
  }
}

set worst 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
}
say [format "clock-pin slew at the slow corner, worst %.1f ps" $worst]

# ----------------------------------------------------------------------------
# Enables of each gate level, functional mode
# ----------------------------------------------------------------------------

set unit_enables {}
set synthesis_enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/ENA]
  if {[[[$inst findITerm CLK] getNet] getName] eq "clk_root"} {
    lappend unit_enables $pin
  } else {
    lappend synthesis_enables $pin
  }
}
set_case_analysis 0 [get_ports scan_en]
foreach {title pins} [list "unit and channel gates" $unit_enables "synthesis gates" $synthesis_enables] {
  say "worst enable path of the $title ([llength $pins] gates):"
  tee -variable paths -quiet [list report_checks -to $pins -scenes slow -path_delay max -format full_clock_expanded]
  say $paths
}
unset_case_analysis [get_ports scan_en]
close $tree_report
