# ============================================================================
# port_hold.tcl : worst hold and setup slack of each interface's port paths, one corner per session
# ============================================================================
# A reading for the run records (release 1.1 before-and-after table), not a check: sign-off's slack
# check judges the block. It loads one corner's libraries, a routed database (CHECKPOINT, default
# 6_final), its SPEF and then the functional SDC, as sign-off does, holds scan_en at 0 as sign-off's
# func mode does, and writes one line per interface and direction:
#   port  INTERFACE  in|out  PORTS  HOLD_PS  SETUP_PS
# Environment: BUILD_DIR, CORNER (SS, TT or FF), OUT, CHECKPOINT and SPEF (optional), and CLK_PERIOD
# (841.7 for the ECO revision, read by the SDC).
#   BUILD_DIR=build/cmd CORNER=FF OUT=/tmp/hold_FF.txt openroad -no_init -no_splash -exit scripts/port_hold.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow routed.tcl]
set ::clock_tree_built 1

foreach name {CORNER OUT} {
  if {![info exists ::env($name)]} {
    error "port_hold.tcl: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "port_hold.tcl: CORNER is SS, TT or FF, not $corner"
}
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "6_final"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$checkpoint.spef"}]
foreach file [list $build_dir/$checkpoint.odb $spef] {
  if {![file exists $file]} {
    error "port_hold.tcl: no $file"
  }
}

# One corner's libraries, as sign-off loads them for that corner
proc read_timing {} {
  global lib_dir macro_names corner
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach name $macro_names {
    read_liberty $lib_dir/$name.lib
  }
}

load_routed $checkpoint 1 [list read_spef $spef]
set_case_analysis 0 [get_ports scan_en]

# Worst slack of the paths that start (in) or end (out) at the given ports; "none" if no path
proc worst_slack {delay direction ports} {
  set flag [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $delay $flag $ports -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk hclk scan_en}} continue
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set interface [lindex [split $name _\[] 0]
  dict lappend groups "$interface $direction" $port
}
if {![dict size $groups]} {
  error "port_hold.tcl: no port found"
}
set out [open $::env(OUT).tmp w]
puts $out "corner\t$corner\tcheckpoint\t$checkpoint\tperiod\t[expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : {default}}]"
foreach key [lsort [dict keys $groups]] {
  lassign $key interface direction
  set ports [dict get $groups $key]
  puts $out [join [list port $interface $direction [llength $ports] \
    [worst_slack min $direction $ports] [worst_slack max $direction $ports]] \t]
}
puts $out "end"
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
puts "port_hold.tcl: $corner written to $::env(OUT)"
