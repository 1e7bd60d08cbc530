# ============================================================================
# ir_floorplan.tcl : static IR drop of the floorplan grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Typical corner, as the drop limit is taken there
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach name $macro_names {
  read_liberty $lib_dir/$name.lib
}
read_db $build_dir/2_4_pdn.odb
set_parasitic_estimates
read_constraints $root_dir/constraints/cmd_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro power at full rate
# ----------------------------------------------------------------------------

set macro_watts [dict create fakeram_256x128 3.5e-3 fakeram_256x64 2.5e-3 fakeregfile_128x64 2.0e-3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Bumps stand 50 um apart on each rail, the rails offset by half a pitch. Each bump lands on
# every M9 strap of its net under its pad.
proc m9_straps {net} {
  global dbu
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set report [open $build_dir/reports/2_5_ir_floorplan.txt w]
set worst 0.0
foreach {net offset} [list VDD [expr {$pdn_bump_pitch / 4}] VSS [expr {3 * $pdn_bump_pitch / 4}]] {
  set straps [m9_straps $net]
  set sources $build_dir/reports/2_5_ir_$net.loc
  set handle [open $sources w]
  set points 0
  for {set y $offset} {$y < $die_height} {set y [expr {$y + $pdn_bump_pitch}]} {
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pdn_bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x strap_bottom strap_top
        if {abs($strap_x - $x) > $pdn_bump_size / 2} continue
        for {set landing [expr {$y - $pdn_bump_size / 2}]} {$landing <= $y + $pdn_bump_size / 2} {set landing [expr {$landing + $pdn_bump_size / 4}]} {
          if {$landing < $strap_bottom || $landing > $strap_top} continue
          puts $handle [format "%.3f, %.3f, 1.6, %.3f" $strap_x $landing [expr {$net eq "VDD" ? $pdn_supply_volts : 0.0}]]
        }
      }
      incr points
    }
  }
  close $handle

  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $pdn_supply_volts : 0.0}]
  tee -variable result [list analyze_power_grid -net $net -vsrc $sources -voltage_file $build_dir/reports/2_5_ir_$net.csv]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $result -> drop]} {
    error "no worst-case drop in the report of $net"
  }
  set percent [expr {100.0 * $drop / $pdn_supply_volts}]
  set worst [expr {max($worst, $percent)}]
  puts $report [format "%-4s %4d bumps  worst drop %7.2f mV  %5.2f %%  limit %.1f %%" $net $points [expr {1000 * $drop}] $percent $pdn_ir_limit_pct]
}
close $report
puts [exec cat $build_dir/reports/2_5_ir_floorplan.txt]

if {$worst > $pdn_ir_limit_pct} {
  error [format "static IR drop %.2f %% is over the limit of %.1f %%" $worst $pdn_ir_limit_pct]
}
