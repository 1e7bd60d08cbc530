# ============================================================================
# eco_common.tcl : parasitics, timing and cell counts of the ECO rounds
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]

# The SDC reads the clk period from CLK_PERIOD, and 877 ps without it.
set ::env(CLK_PERIOD) $raise_period
set ::clock_tree_built 1
set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, for each corner
# ----------------------------------------------------------------------------

# A database that is routed again is never extracted in its session (extract.tcl), so the rounds
# read the SPEF that extract.tcl wrote beforehand. Both are run by load_routed before the SDC is read
# (flow/routed.tcl).
proc read_routed {name} {
  global build_dir
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}

# After the last change to the wires, extraction in the session is safe.
proc read_extracted {name} {
  global platform build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_routed $name
}

# ----------------------------------------------------------------------------
# Slack for each corner
# ----------------------------------------------------------------------------

# Setup in the functional mode, hold with the scan enable free (both modes' paths)
proc corner_slacks {} {
  set slacks [dict create]
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    dict set slacks setup_$corner [list [sta::worst_slack -scene $corner -max] \
                                        [sta::total_negative_slack -scene $corner -max]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    dict set slacks hold_$corner [list [sta::worst_slack -scene $corner -min] \
                                       [sta::total_negative_slack -scene $corner -min]]
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Cells, their masters and places
# ----------------------------------------------------------------------------

proc counted_master {name} {
  return [expr {![regexp {^(FILLER|TAPCELL|DECAP)} $name]}]
}

# Master, x, y and orientation of each cell, fillers, taps and decaps aside
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![counted_master $master]} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc write_snapshot {cells path} {
  set file [open $path w]
  dict for {name state} $cells {
    puts $file [list $name {*}$state]
  }
  close $file
}

proc read_snapshot {path} {
  set cells [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

# A cell's size and function without its threshold voltage
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# A Vt swap keeps the footprint, so the cell keeps its place and its wires.
proc cell_changes {before after} {
  set changes [dict create swapped 0 resized 0 added 0 removed 0 moved 0]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr changes added
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign $state new_master new_x new_y new_orient
    if {$master ne $new_master} {
      if {[footprint $master] eq [footprint $new_master]} {
        dict incr changes swapped
      } else {
        dict incr changes resized
      }
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      dict incr changes moved
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr changes removed
    }
  }
  return $changes
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![counted_master [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# ----------------------------------------------------------------------------
# Nets and their pins
# ----------------------------------------------------------------------------

# Pins with their cell's footprint and place. A resized cell has new pin shapes, so its nets route
# again; a Vt swap alone keeps them.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set base [footprint [[$inst getMaster] getName]]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],$base"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}
