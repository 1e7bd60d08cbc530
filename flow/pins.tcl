# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]

proc names {pattern} {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc macro_extent {master} {
  global dbu
  set extent {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend extent [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return [list [tcl::mathfunc::min {*}[lmap box $extent { lindex $box 0 }]] \
               [tcl::mathfunc::min {*}[lmap box $extent { lindex $box 1 }]] \
               [tcl::mathfunc::max {*}[lmap box $extent { lindex $box 2 }]] \
               [tcl::mathfunc::max {*}[lmap box $extent { lindex $box 3 }]]]
}

# ----------------------------------------------------------------------------
# West: pixel stream below the region accumulator, vectors above it
# ----------------------------------------------------------------------------

lassign [macro_extent fakeregfile_128x64] regfile_left regfile_bottom regfile_right regfile_top
set pixel_top     [expr {$regfile_bottom - $pin_edge_keepout}]
set vector_bottom [expr {$regfile_top + $pin_edge_keepout}]

set_io_pin_constraint -pin_names [names pix_*] -region left:[expr {$die_bottom + $pin_edge_keepout}]-$pixel_top
set_io_pin_constraint -pin_names [names vec_*] -region left:$vector_bottom-[expr {$die_top - $pin_edge_keepout}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$pixel_top - 8.0}]-$pixel_top

# ----------------------------------------------------------------------------
# East: result stream
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [names res_*] -region right:*

# ----------------------------------------------------------------------------
# South, east of the window macros: AHB-Lite, interrupt and scan
# ----------------------------------------------------------------------------

lassign [macro_extent fakeram_256x64] window_left window_bottom window_right window_top
set south_pins [concat {hclk hresetn hsel hwrite hready hreadyout hresp irq scan_en} \
  [names haddr*] [names htrans*] [names hsize*] [names hwdata*] [names hrdata*] [names scan_in*] [names scan_out*]]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$window_right + $pin_edge_keepout}]-[expr {$die_right - $pin_edge_keepout}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_edge_keepout -min_distance 0.144

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/2_3_pins.txt w]
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $report [format "%-16s %-3s %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
close $report

save_checkpoint 2_3_pins
