# ============================================================================
# port_arrivals.tcl : clock arrival of every clk register on a checkpoint, for the port-register study
# ============================================================================
# Used for the run 22 record (section 1). Environment:
#   BUILD_DIR   build folder of the run
#   CHECKPOINT  database name without .odb, such as 4_1_tree
#   PARASITICS  placement or global_route
#   OUT         file written: one line "reg NAME ARRIVAL_PS" for each clk register
# The SS libraries alone are loaded, so the arrival read is the slow corner's late arrival.
#   BUILD_DIR=build/cmd CHECKPOINT=4_1_tree PARASITICS=placement OUT=/tmp/place.tsv \
#     openroad -no_init -no_splash -exit scripts/port_arrivals.tcl

source [file join [file dirname [info script]] .. flow common.tcl]

proc read_timing {} {
  global lib_dir macro_names
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach name $macro_names {
    read_liberty $lib_dir/$name.lib
  }
}

load_checkpoint $::env(CHECKPOINT)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "global_route"} {
  set_global_routing_layer_adjustment M2-M3 $route_adjust_low
  set_global_routing_layer_adjustment M4-M7 $route_adjust_high
  global_route -congestion_iterations $route_congestion_iterations
  estimate_parasitics -global_routing
} elseif {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  error "PARASITICS is placement or global_route, not $::env(PARASITICS)"
}

set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  puts $out "reg\t[string map {\\ {}} [$inst getName]]\t[get_property $pin arrival_max_rise]"
  incr count
}
close $out
if {!$count} {
  error "no clk register read"
}
puts "port_arrivals: $count clk registers written to $::env(OUT)"
