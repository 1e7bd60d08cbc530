# ============================================================================
# eco_dr.tcl : detailed routing of the ECO stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The router needs no timing views, as in route.tcl. In run 19 the ECO stage routed in the session
# that had repaired, with the views loaded and on a database that it had extracted: the router
# reported no violation at 20% of its first pass, 3.5 million at its end, broken connectivity on nets
# it had not been given, and stopped with a segmentation fault at 33 GB.
read_db $build_dir/5_3_eco_grt.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set report_dir $build_dir/reports
set_thread_count $route_threads

# ECO_DR_PINS names pins on which an earlier attempt stopped with DRT-1231 (no access point). On run
# 20 that was u_cadence.s3_score[3][35]'s D pin, on a net that the stage had not changed: the router's
# incremental pin access had left it out. Every signal net of those pins' cells is routed again, on
# guides of an incremental global route, so that the router computes their access. The first
# attempt gets the pins that flow/settings/eco_dr_pins.txt lists for this stage.
# Split on white space, not as a Tcl list, which would drop the names' backslashes.
set pins [expr {[info exists ::env(ECO_DR_PINS)] ? [regexp -all -inline {\S+} $::env(ECO_DR_PINS)] : {}}]
if {[llength $pins]} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment M2-M3 $route_adjust_low
  set_global_routing_layer_adjustment M4-M7 $route_adjust_high
  global_route -start_incremental
  set destroyed 0
  foreach pin $pins {
    set inst_name [file dirname $pin]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      puts "note: no cell $inst_name for listed pin $pin, skipped"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "pins without access in an earlier attempt: [llength $pins], nets routed again for them: $destroyed"
  global_route -end_incremental
}

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations after the ECO: $violations"
if {$violations} {
  save_checkpoint 5_3_eco_unclean
  error "$violations router violations after the ECO, kept in 5_3_eco_unclean.odb"
}
save_checkpoint 5_3_eco
