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
