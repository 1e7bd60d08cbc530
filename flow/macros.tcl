# ============================================================================
# macros.tcl : SRAM placement along the data flow
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site_width  0.054
set row_height  0.270

proc on_site {x} {
  global site_width
  return [expr {$site_width * floor($x / $site_width + 1e-6)}]
}

# A macro's bottom sits on a row edge, and its M4 pins on M4 tracks. Both hold every 8 rows, and
# 4 rows off that for orientations that flip the macro upside down.
proc on_row {y {flipped 0}} {
  global row_height core_bottom
  set row [expr {int(floor(($y - $core_bottom) / $row_height + 1e-6))}]
  set phase [expr {$flipped ? 4 : 0}]
  set row [expr {$row - (($row - $phase) % 8 + 8) % 8}]
  return [expr {$core_bottom + $row * $row_height}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  global dbu
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc blockage {x0 y0 x1 y1} {
  global dbu
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ----------------------------------------------------------------------------
# Vector store: four mirrored pairs along the north edge
# ----------------------------------------------------------------------------

# Each pair faces its pin edges across a channel that holds the first read selection.
# Read data leaves at the bottom of the pin edge, toward the lanes below the row.
set vector_macros [macros_of fakeram_256x128]
lassign [macro_size fakeram_256x128] vector_width vector_height
set pair_width  [expr {2 * $vector_width + $vector_channel}]
set row_width   [expr {4 * $pair_width + 3 * $vector_pair_gap}]
set vector_left [on_site [expr {$core_left + 0.45 * ($core_width - $row_width)}]]
set vector_y    [on_row [expr {$core_top - $vector_height}]]

foreach {west east} $vector_macros pair {0 1 2 3} {
  set x [expr {$vector_left + $pair * ($pair_width + $vector_pair_gap)}]
  place_macro -macro_name $west -location [list [on_site $x] $vector_y] -orientation MY -exact
  place_macro -macro_name $east -location [list [on_site [expr {$x + $vector_width + $vector_channel}]] $vector_y] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Window: four pairs along the south edge, one per power feed cell
# ----------------------------------------------------------------------------

# R180 and MX put the read data at the top of the pin edge, toward the band above.
set window_macros [macros_of fakeram_256x64]
lassign [macro_size fakeram_256x64] window_width window_height
set pair_width  [expr {2 * $window_width + $window_channel}]
set window_left [on_site [expr {$core_left + $window_row_west}]]

set window_y    [on_row [expr {$core_bottom + $row_height * 4}] 1]

foreach {west east} $window_macros pair {0 1 2 3} {
  set x [expr {$window_left + $pair * $window_pair_pitch}]
  place_macro -macro_name $west -location [list [on_site $x] $window_y] -orientation R180 -exact
  place_macro -macro_name $east -location [list [on_site [expr {$x + $window_width + $window_channel}]] $window_y] -orientation MX -exact
}

# ----------------------------------------------------------------------------
# Region accumulator: west edge, mid-height
# ----------------------------------------------------------------------------

# MY turns the pin edge away from the die edge, toward the difference unit.
set regfile [macros_of fakeregfile_128x64]
lassign [macro_size fakeregfile_128x64] regfile_width regfile_height
place_macro -macro_name $regfile -location [list $core_left [on_row [expr {$core_bottom + ($core_height - $regfile_height) / 2}]]] -orientation MY -exact

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  blockage [expr {max($core_left, [$box xMin] / double($dbu) - $macro_halo)}] \
           [expr {max($core_bottom, [$box yMin] / double($dbu) - $macro_halo)}] \
           [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo)}] \
           [expr {min($core_top, [$box yMax] / double($dbu) + $macro_halo)}]
}

# Rows under the macros and their halos are removed before the grid draws its follow-pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros

set report [open $build_dir/reports/2_2_macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-56s %-20s %-5s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat $build_dir/reports/2_2_macros.txt]

save_checkpoint 2_2_macros
