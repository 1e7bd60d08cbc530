# ============================================================================
# eco_route.tcl : detailed routing and fill of an ECO round
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set round $::env(ECO_ROUND)

# The router needs no timing views, as in route.tcl, which leaves their memory to its threads.
read_db $build_dir/eco_${round}_grt.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set report_dir $build_dir/reports
set_thread_count $route_threads

# Nets without wires are routed on their new guides, and the rest keep theirs: those that the round
# destroyed, and those of every cell that repair swapped or resized, whose wires repair removes (931
# nets after 318 Vt swaps in a trial round on run 19's database). The router, whose pin access alone
# took 9 minutes on run 19, starts only if there is such a net.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without wires: $unrouted"

# ECO_DR_PINS (flow/eco_dr.sh) names pins on which an earlier attempt stopped with DRT-1231, as in
# the ECO stage (eco_dr.tcl): every signal net of their cells is routed again on an incremental
# global route, so that the router computes their access. The first attempt gets the pins that
# flow/settings/eco_dr_pins.txt lists for the round.
set pins [expr {[info exists ::env(ECO_DR_PINS)] ? [regexp -all -inline {\S+} $::env(ECO_DR_PINS)] : {}}]
if {[llength $pins]} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment M2-M3 $route_adjust_low
  set_global_routing_layer_adjustment M4-M7 $route_adjust_high
  global_route -start_incremental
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
        incr unrouted
      }
    }
  }
  puts "pins without access in an earlier attempt: [llength $pins], nets without wires now: $unrouted"
  global_route -end_incremental
}

if {$unrouted} {
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/eco_${round}_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
}

filler_placement $route_fill_cells
connect_supplies
check_supplies
check_placement

set summary [open $report_dir/eco_${round}.txt a]
puts $summary [format "%-28s %10d" "router violations" $violations]
close $summary

if {$violations} {
  save_checkpoint eco_${round}_unclean
  error "$violations router violations after round $round, kept in eco_${round}_unclean.odb"
}
save_checkpoint eco_$round
