# ============================================================================
# common.tcl : ASAP7 platform and checkpoints for OpenROAD
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
foreach settings [lsort [glob $flow_dir/settings/*.tcl]] {
  source $settings
}

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

set_thread_count $threads
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical {} {
  global platform macro_names
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views, slow and fast corners
# ----------------------------------------------------------------------------

proc read_timing {} {
  global lib_dir macro_names
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach file [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                         OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                         SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
      }
    }
    # The macros ship one typical view, used at both corners under a 10% derate.
    foreach name $macro_names {
      read_liberty -corner $corner $lib_dir/$name.lib
    }
  }
}

proc set_parasitic_estimates {} {
  global platform route_signal_layers route_clock_layers cts_wire_layer
  source $platform/setRC.tcl
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  # Clock wires route on M4 to M7. The platform estimates them at 51.4 ohm/um, against 19.3 on M5,
  # which made the long macro clock wires of run 16 (placement estimates) 166 ps slow at the fast
  # corner and called for 180 ps of hold buffers on the register file's write data.
  set_wire_rc -clock -layer $cts_wire_layer
  # M8 and M9 carry only the grid. The platform leaves them without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# SLVT serves only placement repair and later ECOs.
proc set_flow_dont_use {{slvt 0}} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFL* */DHL* */DLL* */*ASRH*}]
  if {!$slvt} {
    set_dont_use [get_lib_cells */*_SL]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# An object query in the SDC that matches nothing stops the stage.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {tee -variable log [list read_sdc $sdc]} message]
  if {!$failed && [regexp -line {^.*not found.*$} $log missing]} {
    set failed 1
    set message "constraint names an object that does not exist: $missing"
  }
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
}

proc check_constrained {} {
  sta::with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  if {[string trim $found] ne ""} {
    puts $found
    error "check_setup found unconstrained or unclocked logic"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      puts "macro not fixed: $name"
      incr bad
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro off the manufacturing grid: $name"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro outside the core: $name"
      incr bad
    }
    foreach {other rect} $boxes {
      if {[$box xMin] < [lindex $rect 2] && [lindex $rect 0] < [$box xMax] &&
          [$box yMin] < [lindex $rect 3] && [lindex $rect 1] < [$box yMax]} {
        puts "macros overlap: $name and $other"
        incr bad
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$bad} {
    error "$bad illegal macro placements"
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_checkpoint {name {slvt 0}} {
  global build_dir root_dir
  read_timing
  read_db $build_dir/$name.odb
  set_parasitic_estimates
  set_flow_dont_use $slvt
  read_constraints $root_dir/constraints/cmd_func.sdc

  # The flow leaves the scan enable free, so that repair buffers its net and sees the shift paths.
  unset_case_analysis [get_ports scan_en]
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}
