# ============================================================================
# routed.tcl : a routed database with its parasitics read before the SDC
# ============================================================================

# The SDC counts each interface's port budget from the register nearest the clock's mean arrival
# (at_mean_arrival, from the sign-off tool's SDC helper), which it chooses when it is read. Read on
# the placement estimates of load_checkpoint, it chose another reference register than on the routed
# wires: on run 22's final database the flow's way of reading put the hold of res_tready into
# u_result.res_tuser at +20.3 ps, where sign-off read -1.5 ps, and the ECO stage left that path
# unrepaired. So a session on a routed database runs PARASITICS (a script that reads or extracts
# them) first and reads the SDC after it.
#
# With both corners loaded, the helper chooses one reference register for both; sign-off times each
# corner in a session of its own and chooses one for each. On run 22's final database the same path
# read -0.06 ps with both corners loaded and -1.52 ps at FF alone. The ECO stage's hold margin
# (flow/settings/eco.tcl) is larger than that difference.
proc load_routed {name slvt parasitics} {
  global build_dir root_dir
  read_timing
  read_db $build_dir/$name.odb
  set_parasitic_estimates
  set_flow_dont_use $slvt
  uplevel #0 $parasitics
  read_constraints $root_dir/constraints/cmd_func.sdc
  # The flow leaves the scan enable free, so that repair buffers its net and sees the shift paths.
  unset_case_analysis [get_ports scan_en]
}
