# ============================================================================
# raise_probe.tcl : setup at the raised clock on a flow database, for reading
# ============================================================================

# A reading outside the flow, which saves no database. BUILD_DIR holds PROBE_DB (.odb); point it at
# a scratch folder with a copy, since a routed database is extracted there. clk is timed at the
# raised period of flow/settings/eco.tcl, on the clock tree that the database has (ideal before the
# tree stage).
#
#   PROBE_PARASITICS  placement (estimates, the default) or extract (a routed database: its nets
#                     are renamed apart and extracted in the session, as flow/extract.tcl does)
#   PROBE_ENDPOINTS   glob patterns of register pins whose worst path is printed in full
#   PROBE_MOVES       optional list of the ECO rounds' setup moves (vt, size), applied in order
#                     with the rounds' margin, passes and sequences, and 'registers', which swaps
#                     the RVT or LVT registers that start or end a setup path under that margin to
#                     SLVT (the same footprint and pin shapes); the reading is printed again after
#                     each. Changed nets are timed on placement estimates.
#
# It writes BUILD_DIR/reports/PROBE_DB_raise.txt.
#
#   BUILD_DIR=DIR PROBE_DB=4_1_tree PROBE_MOVES="vt size" THREADS=7 \
#     taskset -c 8-14 openroad -no_init -no_splash -exit scripts/raise_probe.tcl

set flow [file join [file dirname [file normalize [info script]]] .. flow]
source $flow/eco_common.tcl
source $flow/netnames.tcl

set db $::env(PROBE_DB)
set parasitics [expr {[info exists ::env(PROBE_PARASITICS)] ? $::env(PROBE_PARASITICS) : "placement"}]
set endpoints  [expr {[info exists ::env(PROBE_ENDPOINTS)] ? $::env(PROBE_ENDPOINTS) : {}}]
set moves      [expr {[info exists ::env(PROBE_MOVES)] ? $::env(PROBE_MOVES) : {}}]

switch -- $parasitics {
  placement {
    set ::clock_tree_built [expr {![string match {[123]_*} $db]}]
    load_checkpoint $db 1
    estimate_parasitics -placement
  }
  extract {
    load_routed $db 1 {
      puts "nets renamed apart from instances: [rename_nets_apart]"
      read_extracted ${::db}_probe
      estimate_parasitics -placement
      read_routed ${::db}_probe
    }
  }
  default {
    error "PROBE_PARASITICS is placement or extract, not '$parasitics'"
  }
}
set period [get_property [get_clocks clk] period]
if {abs($period - $raise_period) > 0.01} {
  error "clk is timed at $period ps, not at the raised $raise_period ps"
}

proc probe_report {tag} {
  global period endpoints
  puts "=== $tag: clk at $period ps, $::parasitics parasitics"
  foreach corner {slow fast} {
    puts [format "setup %-5s WNS %8.2f ps  TNS %10.2f ps" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]]
  }
  # Hold in both modes, with the scan enable free, as the ECO rounds read it
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    puts [format "hold  %-5s WNS %8.2f ps  TNS %10.2f ps" $corner \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  set_case_analysis 0 [get_ports scan_en]
  report_checks -scenes slow -path_delay max -group_path_count 30 -format end
  foreach pattern $endpoints {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "no pin matches $pattern"
    }
    foreach pin $pins {
      report_checks -scenes slow -path_delay max -to $pin \
        -fields {slew capacitance fanout} -format full_clock_expanded
    }
  }
}

set_case_analysis 0 [get_ports scan_en]
set out [open $report_dir/${db}_raise.txt w]
close $out
tee -file $report_dir/${db}_raise.txt -append -quiet {probe_report "as built"}
foreach move $moves {
  switch -- $move {
    vt {
      repair_timing -setup -setup_margin $raise_setup_margin -sequence $raise_sequence(vt) -phases LEGACY \
        -repair_tns $raise_repair_tns -max_passes $raise_passes
    }
    size {
      repair_timing -setup -setup_margin $raise_setup_margin -sequence $raise_sequence(size) -phases LEGACY \
        -skip_crit_vt_swap -repair_tns $raise_repair_tns -max_passes $raise_passes
    }
    registers {
      set swapped [dict create]
      foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $raise_setup_margin] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell eq ""} continue
          set master [get_property $cell ref_name]
          if {![regexp {^((SDF|DFF)[A-Za-z0-9]+_ASAP7_75t)_(R|L)$} $master -> base]} continue
          set name [get_full_name $cell]
          if {[dict exists $swapped $name]} continue
          replace_cell $cell ${base}_SL
          dict set swapped $name $master
        }
      }
      puts "registers swapped to SLVT: [dict size $swapped]"
    }
    default {
      error "PROBE_MOVES takes vt, size and registers, not '$move'"
    }
  }
  tee -file $report_dir/${db}_raise.txt -append -quiet [list probe_report "after $move"]
}
puts "wrote $report_dir/${db}_raise.txt"
