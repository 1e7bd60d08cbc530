# ============================================================================
# views.tcl : abstract and timing model of the finished block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# VIEW is lef, or a corner (SS, TT, FF) for the timing model. Each corner is written in a session
# of its own: with several corners loaded, the fast model takes the slow corner's clock-to-output,
# which hides hold misses at the top.
set view     $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
  exit
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# An SDC view (sdc_cmd_func, sdc_cmd_shift) is timed at SS
set corner [expr {[string match sdc_* $view] ? "SS" : $view}]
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

# The mode's constraints as plain SDC. The committed files take their port budgets from sign-off's
# mean-arrival procedure, which the chip's tools don't have, so the view is written after it has
# chosen its reference registers on the routed layout.
set ::clock_tree_built 1
if {[string match sdc_* $view]} {
  set mode [string range $view 4 end]
  read_spef $build_dir/6_final.spef
  read_constraints $root_dir/constraints/$mode.sdc
  write_sdc -no_timestamp $view_dir/$mode.sdc.body
  set body [open $view_dir/$mode.sdc.body]
  set sdc [open $view_dir/$mode.sdc w]
  puts $sdc "# Written by flow/views.tcl from constraints/$mode.sdc on the final database"
  puts $sdc [read $body]
  close $body
  close $sdc
  file delete $view_dir/$mode.sdc.body
  exit
}

# The model is written from the functional SDC without set_driving_cell, which would otherwise count
# the port's driving cell into every arc (about 25 ps).
set source [open $root_dir/constraints/cmd_func.sdc]
set filtered [open $view_dir/cmd_func_model.sdc w]
puts $filtered "# Written by flow/views.tcl from constraints/cmd_func.sdc without set_driving_cell"
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $filtered $line
}
close $source
close $filtered
if {$dropped != 1} {
  error "expected one set_driving_cell in constraints/cmd_func.sdc, found $dropped"
}
read_constraints $view_dir/cmd_func_model.sdc
set_case_analysis 0 [get_ports scan_en]
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$view $view_dir/${design_top}_$view.lib
report_clock_latency > $view_dir/${design_top}_${view}_latency.txt
