# ============================================================================
# pin_access.tcl : the surroundings of pins on which an ECO route stopped with DRT-1231
# ============================================================================
# For the run records' diagnosis of the pins in flow/settings/eco_dr_pins.txt. Loads a database and
# prints, for each pin: its cell, master, place and orientation; the pin's shapes; the cells of its
# row and the rows above and below within 1.5 um, with their masters. The wires around it are read
# from a picture of the GDS (scripts/pin_area.py). Nothing is written.
#   BUILD_DIR=build/cmd CHECKPOINT=5_3_eco PINS='inst/pin ...' \
#     openroad -no_init -no_splash -exit scripts/pin_access.tcl
source [file join [file dirname [info script]] .. flow common.tcl]
foreach name {CHECKPOINT PINS} {
  if {![info exists ::env($name)]} {
    error "pin_access.tcl: $name is not set"
  }
}
if {![file exists $build_dir/$::env(CHECKPOINT).odb]} {
  error "pin_access.tcl: no $build_dir/$::env(CHECKPOINT).odb"
}
read_db $build_dir/$::env(CHECKPOINT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}

foreach pin [regexp -all -inline {\S+} $::env(PINS)] {
  set inst_name [file dirname $pin]
  set term [file tail $pin]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    puts "pin $pin: no such cell in $::env(CHECKPOINT)"
    continue
  }
  set iterm [$inst findITerm $term]
  set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
  set box [$inst getBBox]
  puts "pin $pin"
  puts "  cell [[$inst getMaster] getName] at [box_text $box] [$inst getOrient], [$inst getPlacementStatus]; net $net"
  set rect [$iterm getBBox]
  set layers [lsort -unique [lmap geometry [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]] {[$geometry getTechLayer] getName}]]
  puts "  pin box [box_text $rect] on [join $layers {, }]"
  set reach [expr {round(1.5 * $dbu)}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} continue
    if {[$obox yMax] <= [$box yMin] - $height || [$obox yMin] >= [$box yMax] + $height} continue
    puts "  beside: [$other getName] [[$other getMaster] getName] [box_text $obox]"
  }
}

